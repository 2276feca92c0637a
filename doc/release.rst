Clevedon-VMAC releases
======================

Release 1.4
-----------

Release 1.4 puts spare cells into every master and makes one late change, opcode 0 as a no-operation, on
the metal layers alone (Clevedon-VMAC design plan, Spare cells; Clevedon-VMAC interface, Commands). The
RTL of the base, its function, the outline, the partition sizes, the method of the two functional ECOs
and every sign-off bar are those of release 1.3. It is not signed off. Its first closing run, run 047
on commit e745c6b, started before run 046 found one pin over its slew limit at the guard-overflow and
metal-only tops of the same inputs, and the fixes came after it (Runs, run 046). Its second, run 048 on
commit 47ea53d, also carries the shift-mode constraints that open the clock gates; it gave SIGNOFF PASS
with the release bars on every configuration of the base, the ECO revision and the metal-only revision in
both modes, and every check of our own passed, but it was stopped with its session and resumed by hand
rather than run as one ``make signoff``, so the release is not declared on it (Runs, run 048).

What changes
~~~~~~~~~~~~

- Every master carries spare groups placed after scan stitching: a scan flop for each ungated clock with
  a flop within 20 um, an INVx1, two NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, a BUFx4, an HB4xp67 and
  TIELO ties of at most 8 inputs; the top's channels and corridors take repeater groups. They cover every
  row within 16 um (25 um in the top's hub stretch, 80 um in its repeater regions), stand FIRM, and
  ``flow/spares.py`` checks the cover of every final layout. Lane 482, readout 352 and top 249 spares
  (run 046).
- The metal-only revision ``nop_opcode`` maps its cones onto free spares and reroutes only the nets that
  they join. Its sign-off keeps ``base_layers``, the ports, pins, pin order and outline, with no cell
  added, removed, moved or resized. ``make handoff``, flat timing, scan shift, the four-state check and
  the correlation cover it as the revision ``metal``.
- The top's tree stage bypasses delay cells whose loads keep the 10 ps hold margin at FF without them
  (48 in run 046), which gave ``command_valid``, 1.3's worst path, 10.7 ps back (Design review, R55).
- The ECO route moves a new gate whose single load is a start pin more than 40 um away beside that pin
  (commit e745c6b).
- After run 047: the top's ECO stage ends with buffers in the channels for pins left above the
  electrical rounds' target (commit bd7e46c), the metal-only stage judges hold on the extracted routes
  (commit 6f9550b), and both stages fail on the faults of review rows R56 to R62 (commit 4e86676).
- The shift-mode constraints of the lane and the top hold SE at 0 on every clock gate's pin, so that
  every register has a clock edge in shift mode at sign-off and in the hand-off SDC; release 1.3's left
  the lanes' 2,400 context registers each without one, and only flat timing and the model writers held
  SE at 0 themselves (commit 47ea53d). ``make clocked-<revision>`` checks it on every level.
- The interface note's readout latency counts from a reference cycle computed by the hub's rules from
  the ports, and the note closes gaps in streams, ordering, registers, resets and clocks (commit
  179d3cb); the RTL and the layout are unchanged by it.

Release 1.3
-----------

Release 1.3 puts the far lanes' ties beside their pins and signs off the top on the 1.2 views. The RTL,
the function, the partitions' layouts, the timing views' method and every sign-off bar are those of
release 1.2. Its closing run, run 044, gave SIGNOFF PASS with the release bars at every level of the base
and of the ECO revision, with ``signoff/pending`` empty, so release 1.3 is signed off. Run 042 was its
trial on run 041's partitions (Runs, runs 042 to 044).

What changes
~~~~~~~~~~~~

- The west bay is 12 um and a 4 um east bay of rows stands beside ``u_lane3``. The outline is unchanged
  (648.864 x 108.976 um), and every partition, the north and south pins and the M9 supply pins move
  4.032 um west (Clevedon-VMAC integration, Placement). The M7 and M9 straps moved with the partitions,
  with one more M7 pair over the east bay.
- Each run of at most 8 partition pins of one edge within 4 um gets a FIRM tie beside it (60 ties, 27 in
  release 1.2). The worst tied pin's slew at SS is 38.71 ps on ``u_lane3`` (5049.99 ps in release 1.2)
  and 38.20 ps on ``u_lane0`` (200.49 ps), and the tie-net slew row is gone from ``signoff/pending``.
- Flat timing's slew check judges tie nets too, and ``make check-top`` checks the bays and the ties.
- The ECO route puts far new loads of a start driver behind a buffer of the revision's own, and a new
  flop stands within 20 um of its clock leaf's driver.
- Every global route names its congestion report under ``build/``, and ``make signoff`` fails on a file
  that the run leaves in the checkout outside ``build/``.

Commit and run
~~~~~~~~~~~~~~

The closing run, run 044, was ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` from a
clean clone of commit 16fc57f with an empty ``build/``, in one invocation, from 15:25 to 19:08 UTC on
2026-12-27; the checkout was not moved. ``make handoff`` then ran in the same checkout. The ECO
configurations' ``[frozen]`` except lists came from run 042, a build of the same inputs, before it. The
partitions' final databases are byte-equal to run 041's, and the top's and the ECO revision's to run
042's.

Sign-off with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration was first run with ``--record``, which wrote ``runs/signoff.csv`` again, then
with ``--release``.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict (``--record``; ``--release``)
     - setup SS / hold FF (ps)
   * - base
     - vmac_lane
     - SIGNOFF PASS (28 passed); SIGNOFF PASS (29 passed)
     - +24.8 / +5.9
   * - base
     - vmac_readout
     - SIGNOFF PASS (28 passed); SIGNOFF PASS (29 passed)
     - +44.5 / +5.6
   * - base
     - vmac
     - SIGNOFF PASS (29 passed); SIGNOFF PASS (30 passed)
     - +25.2 / +10.0
   * - ECO revision
     - vmac_lane
     - SIGNOFF PASS (29 passed); SIGNOFF PASS (30 passed)
     - +19.5 / +5.9
   * - ECO revision
     - vmac_readout
     - the base's readout and its run
     - +44.5 / +5.6
   * - blanked samples (ECO 1)
     - vmac
     - SIGNOFF PASS (30 passed); SIGNOFF PASS (31 passed)
     - +25.3 / +9.5
   * - ECO revision (ECO 1 and ECO 2)
     - vmac
     - SIGNOFF PASS (30 passed); SIGNOFF PASS (31 passed)
     - +25.8 / +9.5

Each ECO kept its start's netlist, clock trees and placement with the added cells listed under
``[frozen]``: blanked samples added 50 cells to the top, guard overflow 27 to the lane and 96 to the
top (20 start cells removed), and none moved a start cell.

Checks of the project's own, run by the same ``make signoff``: flat timing at SS, TT and FF in both
modes with every pin's slew, tie nets included (base setup +25.14 ps, hold +5.58 / +5.58 ps at FF; ECO
revision +19.47 ps, +5.58 / +5.58 ps), the correlation of every level's views with flat timing (worst
optimism 1.39 ps on both revisions, against 2 ps), scan shift through every chain, the four-state reset
simulation, the IR sums (1.24% on each revision), the floorplan and top checks with the bays and ties,
and the check that the run left no file outside ``build/``: all pass (Runs, run 044).

Against release 1.2, three figures fell that no bar judges: the top's sign-off setup at SS (+34.2 to
+25.2 ps, the register port's command path in the narrower west bay), flat timing's shift-mode setup at
SS (+446.48 to +389.24 ps on the base, +270.27 to +221.62 ps with guard overflow, on the register port's
bounded crossing) and power at TT on ``workload`` (150.83 to 150.85 mW). Every other figure is held or
better (Runs, run 044).

Pending rows
~~~~~~~~~~~~

``signoff/pending`` is empty.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` in run 044's checkout wrote the views of both 1.3 revisions into ``build/handoff``
(Clevedon-VMAC integration, Timing views); they are built, not committed. The views of the partitions
are those of release 1.2; the top's LEF moves its north and south pins and its M9 supply pins 4.032 um
west (Clevedon-VMAC integration, Placement).

Rebuilding
~~~~~~~~~~

Release 1.3 is commit 16fc57f, and the records of run 044 are commit f29fe09. It rebuilds with
``git checkout 16fc57f`` and ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from an empty
``build/``, as run 044 did, and its views with ``make handoff`` after it. The ``--record`` runs write
``runs/signoff.csv`` again, and in run 044 its content came out equal to the file at 16fc57f (Runs,
run 044).

Release 1.2
-----------

Release 1.2 makes every timing view of the strip carry the sign-off conditions, checks each view against
flat timing, and closes the top on the corrected views. The RTL, the function, the partitions' layouts,
the two ECOs and every sign-off bar are those of release 1.1. Its closing run, run 041, gave SIGNOFF
PASS with the release bars on both partitions and on the ECO revision's lane; the top of each revision
fails the release bars only on the pending tie-net slew row (Pending rows), so release 1.2 is not
signed off at the top, and release 1.1 stayed the signed-off release until release 1.3.

.. figure:: ../runs/vmac_final_1_2.png

   Final top level of release 1.2, run 041

What changed
~~~~~~~~~~~~

- Timing views come from the project's own writer on OpenSTA: a late and an early view per corner and
  mode, whose checks and delays carry the 5% derates and the SRAMs' 10% in the sense of each analysis,
  as tables over the clock pin's slew, the data slew and the load. The top's views are timed on the
  flat layout of every level. Inputs carry a ``max_transition``, and the resets no arc (Clevedon-VMAC
  design plan, Timing models; Design review, R39 to R44; run 038).
- Shift-mode views stand beside the functional ones, with the ``scan_*`` arcs on their chains' clocks.
- The top sets 1.0 on the partition instances, since their views carry the derates. Sign-off reads one
  view a corner and times its other sense by a bound that the writer checks every view against.
- The top's 10 ps hold allowance at the stream pins is gone, and its hold repair works to the views.
- The top splits its tie nets (one tie cell for each run of up to 16 tied pins) and drives its trunk from
  a stage at the ``clk`` pin.
- ``make correlate-base`` and ``make correlate-eco`` compare every port of every view with flat timing
  and fail on more than 2 ps of optimism (run 039). Flat timing judges setup and hold at SS, TT and FF.
- ``make handoff`` writes the 1.2 views of both revisions (Clevedon-VMAC integration, Timing views).

Commit and run
~~~~~~~~~~~~~~

The closing run, run 041, was ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` from a
clean clone of commit c746192 with an empty ``build/``, in one invocation, from 02:59 to 08:56 UTC on
2026-12-27; the checkout was not moved. ``make handoff`` then ran in the same checkout. The ECO
configurations' ``[frozen]`` except lists came from run 040, a build of the same inputs, before it.

Sign-off with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration was first run with ``--record``, which wrote ``runs/signoff.csv`` again, then
with ``--release``.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict (``--record``; ``--release``)
     - setup SS / hold FF (ps)
   * - base
     - vmac_lane
     - SIGNOFF PASS (28 passed); SIGNOFF PASS (29 passed)
     - +24.8 / +5.9
   * - base
     - vmac_readout
     - SIGNOFF PASS (28 passed); SIGNOFF PASS (29 passed)
     - +44.5 / +5.6
   * - base
     - vmac
     - SIGNOFF OPEN (28 passed, ``electrical`` open); SIGNOFF FAIL (29 passed, ``electrical``)
     - +34.2 / +7.1
   * - ECO revision
     - vmac_lane
     - SIGNOFF PASS (29 passed); SIGNOFF PASS (30 passed)
     - +19.5 / +5.9
   * - ECO revision
     - vmac_readout
     - the base's readout and its run
     - +44.5 / +5.6
   * - blanked samples (ECO 1)
     - vmac
     - SIGNOFF OPEN (29 passed, ``electrical`` open); SIGNOFF FAIL (30 passed, ``electrical``)
     - +34.2 / +7.1
   * - ECO revision (ECO 1 and ECO 2)
     - vmac
     - SIGNOFF OPEN (29 passed, ``electrical`` open); SIGNOFF FAIL (30 passed, ``electrical``)
     - +32.7 / +7.4

Each ECO kept its start's netlist, clock trees and placement with the added cells listed under
``[frozen]``: blanked samples added 48 cells to the top, guard overflow 27 to the lane and 96 to
the top, and none moved a start cell.

Checks of the project's own, run by the same ``make signoff``: flat timing at SS, TT and FF in both
modes (base setup +25.14 ps, hold +5.58 / +5.58 ps at FF; ECO revision +19.47 ps, +5.58 / +5.58 ps; no
slew miss off tie nets), the correlation of every level's views with flat timing (worst optimism 1.42 ps
on the base, 1.39 ps on the ECO revision, against 2 ps), scan shift through every chain, the four-state
reset simulation, the IR sums (1.23% on the base) and the floorplan and top checks: all pass (Runs, run
041).

Pending rows
~~~~~~~~~~~~

``signoff/pending`` holds one row, ``vmac:electrical:slew/*``, a 'tool:' row: 110 partition pins over
their slew limit at SS, 32 at TT and at FF, all on the tie nets of the far lanes' unused feedthrough
inputs, whose tie cells the kit's Liberty gives no arc. Flat timing's slew check stands in and finds no
pin over its limit off a tie net. The release bars allow nothing open, so each top fails them on this
row alone.

The row's reason did not hold. The tie nets ran up to 10.8 kohm of wire from a corner, since
``u_lane3`` had no row beside its outer edge, and the worst pin saw 5.05 ns at SS (Design review, R45;
Runs, run 042). Release 1.3 puts the ties beside their pins.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` in run 041's checkout wrote the views of both 1.2 revisions into ``build/handoff``
(Clevedon-VMAC integration, Timing views); they are built, not committed.

Rebuilding
~~~~~~~~~~

Release 1.2 is commit 5a3ce89, the records of run 041. It rebuilds with ``git checkout 5a3ce89`` and
``make signoff SIGNOFF_RELEASE=1`` from an empty ``build/``, against the record in that commit's
``runs/signoff.csv`` (run 041), and its views with ``make handoff`` after it. Its tops then fail the
release bars on that commit's pending tie-net row, as they did in run 041.

Release 1.1
-----------

Release 1.1 recovers area and power of the release 1.0 strip at their causes and ships both revisions
again. The RTL, the function, ``CONTEXTS``, the sign-off configurations' bars and the two ECOs are those
of release 1.0; the netlists from synthesis are equal.

What changed
~~~~~~~~~~~~

- Scan chains are stitched by clock gate: within each chain's region, the flops of the ungated tree and
  then of one gate after another, so that a hop crosses a gate only at a group boundary (Clevedon-VMAC
  design plan, Clocks, resets and scan; run 028).
- Scan hops within one clock group are repaired to a hold margin of 8 ps, above the loss from global
  route to extraction that the lane measured; every other endpoint keeps 10 ps (run 030).
- The readout's lane buses have minimum input budgets from the fastest launch that can drive them in
  the strip: 14 ps from the near lanes, 40 ps from the far lanes (Clevedon-VMAC design plan, Timing
  budgets; run 029). Every other partition input keeps 0 ps.
- The partitions' clock trees have no dummy loads (run 031).
- Port buffers behind delay cells: where hold repair put a delay cell between an input port and its
  buffer, and the buffer's loads lie within 10 um of the delay cell, the buffer is taken out and the
  delay cell serves as the port's buffer (run 031).
- The lane's feedthrough bits lose the buffer that synthesis put in front of their output buffers (201
  cells a lane; runs 036, 037).
- The partitions run electrical rounds on their extracted routes after detailed routing: a clock leaf
  whose flops see more than 56 ps at SS is split by a copy of its driver, and repair_design, setup and
  hold repair work on the extracted wires; the rounds, and the top's, extract a copy of the database
  in a session of their own (runs 036, 037).
- The top's stages keep 10 ps more hold at the stream pins than the partitions' views show, since
  those views leave out the derates (run 036). Sign-off and flat timing read the SDC without it.
- The top's M7 straps stand on the M7 track grid (Design review, R28; run 032).
- The ECO scripts ran unchanged in method on the new base, with their ``[frozen]`` lists taken again
  from their reports (``make eco-frozen``; runs 033, 037).

Commit and run
~~~~~~~~~~~~~~

The closing run, run 037, was ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` from a clean clone
of commit 14fda8a with an empty ``build/``, on 8 threads a level, from 15:50 to 20:33 UTC on
2026-12-26, and gave SIGNOFF PASS with the release bars on every level of both revisions. Before
the ECO revision's sign-off runs began, its checkout moved on to commit 7fa43cb for the two top ECO
configurations' ``[frozen]`` except lists from this base's ECO reports; the commits between change
only records. A first try at 19afdf6 was stopped when the lane failed sign-off's ``routing`` and
``drc`` (run 036, last section). Run 035 before it gave SIGNOFF FAIL at every level (Runs, runs 035
to 037).

Every figure of release 1.1 comes from run 037. It built the base, recorded every level with
``--record``, ran each again with the release bars, built the ECO revision on the new base and ran
every check of the project's own.

Sign-off with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every configuration was first run with ``--record``, which wrote ``runs/signoff.csv`` again, then
with ``--release``.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict (``--release``)
     - setup SS / hold FF (ps)
   * - base
     - vmac_lane
     - SIGNOFF PASS (29 passed)
     - +24.8 / +5.9
   * - base
     - vmac_readout
     - SIGNOFF PASS (29 passed)
     - +44.5 / +5.6
   * - base
     - vmac
     - SIGNOFF PASS (30 passed)
     - +55.7 / +9.9
   * - ECO revision
     - vmac_lane
     - SIGNOFF PASS (30 passed)
     - +19.5 / +5.9
   * - ECO revision
     - vmac_readout
     - the base's readout and its run
     - +44.5 / +5.6
   * - blanked samples (ECO 1)
     - vmac
     - SIGNOFF PASS (31 passed)
     - +43.6 / +9.9
   * - ECO revision (ECO 1 and ECO 2)
     - vmac
     - SIGNOFF PASS (31 passed)
     - +42.9 / +9.5

Each ECO kept its start's netlist, clock trees and placement with the added cells listed under
``[frozen]``: blanked samples added 48 cells to the top, guard overflow 27 to the lane and 88 to the top,
and none moved a start cell; ``frozen``, ``equiv``, ``rtl`` and the size goals passed in every ECO
configuration.

Checks of the project's own, run by the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing (setup SS; hold FF func / shift)
     - +25.14 ps; +5.58 / +5.58 ps
     - ECO 1: +25.14 ps; +5.58 / +5.58 ps. ECO revision: +19.47 ps; +5.58 / +5.58 ps
   * - scan shift through every chain of the final netlists
     - pass: top 12 chains, partitions 2 each
     - pass: top 12 chains after each step, lane 2
   * - four-state reset simulation
     - pass, 19 control outputs
     - pass on the RTL of each step
   * - IR sum, top and worst partition against 2.5%
     - 1.23% (top 0.92%, lane 0.32%)
     - 1.23% after ECO 1, 1.24% after ECO 2
   * - floorplan checks of the partitions, checks of the top
     - pass
     - not run: the ECOs keep the floorplan

Beside these, ``make cell-breakdown`` gave the placed cells by level and kind (runs 034 and 037, the ECO
revision in run 037), ``make hop-loss-<level>`` the hold slack of every scan-in pin at global route and
after extraction (runs 028 and 030), and ``make congestion-picture-<level>`` a partition's congestion
map (run 028). The correlation of the views with flat timing came with release 1.2. On run 037's
layouts the 1.1 views fail it, with a worst optimism of 19.44 ps in the lane, 25.20 ps in the readout
and 132.68 ps in the top against 2 ps (run 039).

Figures
~~~~~~~

The strip has 131,279 placed cells against 142,579 in release 1.0 (721 under the recovery target of
132,000; 131,503 in the ECO revision), and draws 150.8 mW at TT on the ``workload`` bench against 151.6 mW; the lane 32.6 mW
(32.7), the readout 16.5 mW (16.6). The SLVT share is 6.4% in the lane, 4.2% in the readout and 6.3%
in the top. Run 037 gives the figures by level and kind.

Targets against results
~~~~~~~~~~~~~~~~~~~~~~~

The specification's targets against the figures of both 1.1 revisions, all from run 037:

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - base (run 037)
     - ECO revision (run 037)
   * - core clock at SS (0.63 V, 100 C), sign-off
     - 1017.25 ps
     - lane +24.8 ps, readout +44.5 ps, top +55.7 ps; flat +25.14 ps
     - lane +19.5 ps, top +43.6 / +42.9 ps; flat +25.14 / +19.47 ps
   * - hold at FF, sign-off
     - 8 ps uncertainty
     - lane +5.9 ps, readout +5.6 ps, top +9.9 ps; flat +5.58 / +5.58 ps (func / shift)
     - lane +5.9 ps, top +9.9 / +9.5 ps; flat +5.58 / +5.58 and +5.58 / +5.58 ps
   * - throughput
     - 4 complex MACs per cycle
     - 4.0
     - 4.0, and 4.0 with blanked beats
   * - readout rate / latency
     - 1 result per cycle / at most 20 cycles
     - 1.0 / 18
     - 1.0 / 18
   * - logic cells, lane / readout / top
     - about 23,000 / 18,000 / 10,000
     - 23,060 / 18,375 / 6,732
     - 23,103 / 18,375 / 6,692 (ECO 1), 6,702 (ECO 2)
   * - placed cells, lane / readout / top
     - (strip about 120,000)
     - 25,704 / 20,092 / 8,371
     - 25,731 / 20,092 / 8,419 (ECO 1), 8,487 (ECO 2)
   * - placed cells, whole strip
     - about 120,000 (recovery target 132,000)
     - 131,279 (721 under the recovery target)
     - 131,327 after ECO 1, 131,503 after ECO 2
   * - SLVT share of placed cells, lane / readout / top
     - at most 32%
     - 6.4% / 4.2% / 6.3%
     - 6.4% / 4.2% / 6.3% (ECO 1), 6.2% (ECO 2)
   * - static IR drop
     - 2.5% in all (0.5% per partition, 2.0% top)
     - lane 0.32%, readout 0.28%, top 0.92%; sum 1.23%
     - lane 0.32%, top 0.92%; sum 1.23% (ECO 1), 1.24% (ECO 2)
   * - power at TT, workload
     - none stated
     - strip 150.8 mW; lane 32.6 mW, readout 16.5 mW
     - strip 150.8 mW (ECO 1), 151.0 mW (ECO 2); lane 32.6 mW
   * - SRAMs
     - 13
     - 13
     - 13
   * - starting utilization, lane / readout
     - 45% / 48%
     - 45.0% / 48.0%
     - as the base
   * - outline
     - strip of about 6:1
     - as release 1.0
     - as the base
   * - channels between partitions
     - at most 12 um
     - as release 1.0
     - as the base
   * - routing layers
     - partitions M1 to M6, top M1 to M7
     - as release 1.0
     - as the base
   * - coverage
     - 90% lines and branches
     - 100% / 100%
     - 100% / 100%
   * - mutants
     - 85% of 30, 70% of 20 in control
     - lane 100% and 90%, readout 100% and 95%, top 96.7% and 90%
     - lane 100% and 90%, top 96.7% and 90% after each step
   * - ECO size, per partition master and top
     - at most 300 cells added, 1,000 moved
     - not applicable
     - ECO 1: top 48 added, 0 moved; ECO 2: lane 27 / 0, top 88 / 0

Where the cells went
~~~~~~~~~~~~~~~~~~~~

Runs 022 (release 1.0), 034 (run 035's layouts) and 037 (``make cell-breakdown`` on the 1.1 layouts)
give the placed cells by level and kind. The table gives the gain by cause on the base strip, with the
1.0 figures from runs 025 and 028 and the 1.1 figures from runs 035 and 037. Power is at TT on the
``workload`` bench, from the sign-off runs, which give no figure by cause.

.. list-table::
   :header-rows: 1

   * - cause
     - record
     - placed cells
     - power at TT
   * - scan chains by clock gate, scan hops repaired to 8 ps
     - runs 028, 030
     - lane: cells on scan hops 2,278 to 131 each (-8,588 on the strip); readout 154 to 78 (-76)
     - not measured apart: run 027 with the next two rows gave lane 32.72 to 32.58 mW, readout 16.58 to 16.52 mW
   * - minimum input budgets of the readout's lane buses
     - run 029
     - far-bus hold cells 402 to 3 (-399)
     - in run 027's figures
   * - partition trees without dummy loads
     - run 031
     - clock tree cells 591 to 420 a lane, 226 to 212 in the readout (-698)
     - in run 027's figures
   * - port buffers behind delay cells within 10 um
     - runs 031, 035, 037
     - taken out, delay cells back: lane 92 and 27 (-260 for four), readout 416 and 13 (-403), top 286 and 44 kept in run 037
     - lane 32.58 to 32.56 mW, readout 16.52 to 16.51 mW (run 027 against run 035)
   * - synthesis buffers on the lane's feedthrough
     - runs 036, 037
     - 201 a lane (-804)
     - lane 32.56 to 32.56 mW (runs 035, 037: under 0.01 mW)
   * - electrical rounds after detailed routing
     - runs 036, 037
     - lane +8 (three leaf splits, one slew buffer, four hold buffers), readout +2 (one slew buffer, one hold buffer)
     - within 0.01 mW
   * - top's 10 ps hold allowance at the stream pins
     - runs 036, 037
     - top hold cells 409 to 533 (+124)
     - in the strip's figure
   * - top M7 straps on the track grid
     - run 032
     - none
     - none; the top's static drop 0.83% to 0.92%
   * - all, strip
     - runs 034, 037
     - 142,579 to 131,279 (-11,300)
     - 151.6 to 150.8 mW

Pending rows
~~~~~~~~~~~~

``signoff/pending`` is empty: run 037 met every bar and every check of the project's own.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` in run 037's checkout wrote the views of both 1.1 revisions into ``build/handoff``
(GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode, for every level); they
are built, not committed.

Rebuilding
~~~~~~~~~~

Release 1.1 is commit 7779fea. It rebuilds with ``git checkout 7779fea`` and ``make signoff
SIGNOFF_RELEASE=1`` from an empty ``build/``, which rebuilds both revisions and runs every check above
against that commit's ``runs/signoff.csv``, which run 037 wrote. ``make handoff`` after it writes the
views.

Release 1.0
-----------

Release 1.0 ships both revisions of the block: the base, and the ECO revision, which carries the
specification's two late changes (blanked samples, then guard overflow) as ECOs on the routed base.

Commit and run
~~~~~~~~~~~~~~

Release 1.0 is commit 6638c02. Its RTL, scripts and sign-off configurations are those of commit
1be6ec0; the commits between change only the records in ``runs/``, the README and the documents in
``doc/``, none of which a build stage reads. The RTL is frozen at 179cdb1.

Every figure comes from run 025, ``make signoff`` from a clean clone into an empty ``build/`` on 8
threads a level. It built the base at commit 5f19365 (19:50 to 21:16 UTC on 2026-12-25) and was stopped
before its sign-off phase, because run 024 had found the ECO's slew fault on the top of the guard
overflow ECO. ``make signoff SIGNOFF_RELEASE=1`` at commit 1be6ec0 in the same checkout then found every
base stage up to date, built the ECO revision, and ran ``signoff run --release`` on every level of both
revisions, with every check of the project's own (21:39 to 23:21 UTC). ``make handoff`` in that
checkout wrote every view of both revisions. The run's record (Runs, run 025) gives the figures level
by level.

Sign-off with the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` runs every check, fails on any open item, and compares the run's main
figures with ``runs/signoff.csv`` (within 2%). Each ECO configuration had no row there, so it was run
once with ``--record`` first.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict
     - setup SS / hold FF (ps)
   * - base
     - vmac_lane
     - SIGNOFF PASS (29 passed)
     - +20.1 / +6.6
   * - base
     - vmac_readout
     - SIGNOFF PASS (29 passed)
     - +30.0 / +5.6
   * - base
     - vmac
     - SIGNOFF PASS (30 passed)
     - +31.4 / +6.1
   * - ECO revision
     - vmac_lane
     - SIGNOFF PASS (30 passed)
     - +19.5 / +6.6
   * - ECO revision
     - vmac_readout
     - the base's readout and its run
     - +30.0 / +5.6
   * - blanked samples (ECO 1)
     - vmac
     - SIGNOFF PASS (31 passed)
     - +31.2 / +8.6
   * - ECO revision (ECO 1 and ECO 2)
     - vmac
     - SIGNOFF PASS (31 passed)
     - +31.7 / +6.6

Each ECO kept the netlist, clock trees and placement of its start, with the added cells, their flops on
existing clock leaves and in the nearest scan chains, listed under ``[frozen]``: blanked samples added 47
cells to the top and moved none; guard overflow added 28 to the lane and 88 to the top (20 gates of the
old read data removed) and moved none. Each final netlist was proved equal to the patched RTL
(``equiv``, ``rtl``).

Checks of the project's own, run by the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing, every level's final netlist and extraction (setup SS; hold FF func / shift)
     - +24.38 ps; +5.05 / +2.05 ps
     - ECO 1: +24.38 ps; +5.23 / +1.77 ps. ECO revision: +19.54 ps; +5.15 / +1.86 ps
   * - scan shift through every chain of the final netlists
     - pass: top 12 chains, partitions 2 each
     - pass: top 12 chains after each step, lane 2
   * - four-state reset simulation
     - pass, 19 control outputs
     - pass on the RTL of each step
   * - IR sum, top and worst partition against 2.5%
     - 1.15% (top 0.83%, lane 0.32%)
     - 1.15% after each step
   * - floorplan checks of the partitions, checks of the top
     - pass
     - not run: the ECOs keep the floorplan

Beside these, ``make cell-breakdown`` gave the placed cells by level and kind (run 022), and ``make
hop-loss-<level>`` the hold slack of every scan-in pin at global route and after extraction (run 026).

Targets against results
~~~~~~~~~~~~~~~~~~~~~~~

The specification's targets against the figures of both 1.0 revisions, all from run 025:

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - base (run 025)
     - ECO revision (run 025)
   * - core clock at SS (0.63 V, 100 C), sign-off
     - 1017.25 ps
     - lane +20.1 ps, readout +30.0 ps, top +31.4 ps; flat +24.38 ps
     - lane +19.5 ps, top +31.2 / +31.7 ps; flat +24.38 / +19.54 ps
   * - hold at FF, sign-off
     - 8 ps uncertainty
     - lane +6.6 ps, readout +5.6 ps, top +6.1 ps; flat +5.05 / +2.05 ps (func / shift)
     - lane +6.6 ps, top +8.6 / +6.6 ps; flat +5.23 / +1.77 and +5.15 / +1.86 ps
   * - throughput
     - 4 complex MACs per cycle
     - 4.0 (bench run ``workload``)
     - 4.0, and 4.0 with blanked beats
   * - readout rate / latency
     - 1 result per cycle / at most 20 cycles
     - 1.0 / 18
     - 1.0 / 18
   * - logic cells, lane / readout / top
     - about 23,000 / 18,000 / 10,000
     - 23,060 / 18,375 / 6,732
     - 23,103 / 18,375 / 6,702
   * - placed cells, lane / readout / top
     - (strip about 120,000)
     - 28,282 / 20,984 / 8,467
     - 28,310 / 20,984 / 8,582
   * - placed cells, whole strip
     - about 120,000 (recovery target 132,000)
     - 142,579 from 117,347 logic cells
     - 142,806 from 117,489
   * - SLVT share of placed cells, lane / readout / top
     - at most 32%
     - 6.0% / 4.0% / 6.4%
     - not counted
   * - static IR drop
     - 2.5% in all (0.5% per partition, 2.0% top)
     - lane 0.32%, readout 0.28%, top 0.83%; sum 1.15%
     - sum 1.15%
   * - power at TT, workload
     - none stated
     - strip 151.6 mW; lane 32.7 mW, readout 16.6 mW
     - strip 151.7 mW
   * - SRAMs
     - 13
     - 13
     - 13
   * - starting utilization, lane / readout
     - 45% / 48%
     - 45.0% / 48.0%
     - as the base
   * - outline
     - strip of about 6:1
     - 648.864 x 108.976 um (5.95:1); lanes 130.464 x 92.88 um, readout 70.416 x 92.88 um
     - as the base
   * - channels between partitions
     - at most 12 um
     - 10.032 to 10.056 um
     - as the base
   * - routing layers
     - partitions M1 to M6, top M1 to M7
     - partitions M2 to M6, supply pins on M6; top M2 to M7, supply pins on M9
     - as the base
   * - coverage
     - 90% lines and branches
     - 100% / 100%
     - 100% / 100%
   * - mutants
     - 85% of 30, 70% of 20 in control
     - lane 100% and 90%, readout 100% and 95%, top 96.7% and 90%
     - lane 100% and 90%, top 96.7% and 90%
   * - ECO size, per partition master and top
     - at most 300 cells added, 1,000 moved
     - not applicable
     - ECO 1: top 47 added, 0 moved; ECO 2: lane 28 / 0, top 88 / 0

Pending rows
~~~~~~~~~~~~

At release 1.0, ``signoff/pending`` was empty: no check failed, and nothing was open at any level of
either revision.

Known weaknesses
~~~~~~~~~~~~~~~~

These fail no check and are not pending rows. Each stood in the README of release 1.0 with its run.

- The strip has 142,579 placed cells against the specification's about 120,000 (117,347 logic cells).
  A scan-hop hold margin that would save about 2,270 cells was measured (run 022) and is not in the flow.
- Two mutation survivors that no check written from the specification can fail (run 012).
- A READ behind four waiting LOAD commands exceeds the latency limit; the interface note excludes the
  case (Design review, R24).
- The top's M7 straps lie off the M7 track grid (Design review, R28); routing and drc cover it.
- The SRAMs are the platform's fakeram macros with a typical timing view only and empty layout cells,
  so every SS and FF figure that rests on an SRAM arc is an estimate (Clevedon-VMAC integration, What the
  views rest on).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds, for both revisions and every level, the GDS, the LEF abstract, Liberty at SS,
TT and FF, the netlist, SPEF per corner and the SDC of each mode, into ``build/handoff``; they are
built, not committed. Clevedon-VMAC integration says how to place and connect the block and what differs
between the revisions.

Rebuilding
~~~~~~~~~~

``git checkout 6638c02`` and ``make signoff SIGNOFF_RELEASE=1`` into an empty ``build/`` rebuild both
revisions of release 1.0 and repeat every run above against that commit's ``runs/signoff.csv``; stages
are redone when the content of their inputs changes, at a fixed 8 threads. ``make handoff`` then writes
the views.
