Run 042: the top with bays and ties beside the far lanes' pins
==============================================================

A trial of release 1.3's floorplan on the top of both revisions, in a separate checkout whose
``build/`` started as a copy of run 041's. The partitions were not built again: their final
databases and views are run 041's, and their stage stamps were rewritten for the changed scripts
(``flow/load.tcl``, ``flow/electrical.tcl``, ``flow/global_route.tcl``, ``flow/floorplan.tcl``,
``flow/pdn.tcl``), whose changes leave the partitions' commands as they were. The closing run builds
them again from an empty ``build/``.

The top was built from its floorplan to its final database at 8 threads, from 09:39 to 10:35 UTC on
2026-12-27, with the flow of commit 6a5e18f, except that its placement ran with the first wording of
``flow/top_ties.py`` (the same statements, other comments) and its route before the report names of
commit 0496d20. A later restamp, by a slip, built ``4_cts`` to ``5_route`` again with those scripts and
was stopped during ``5_3_eco``; ``5_3_eco`` and ``6_final`` are the first build's. The ECO revision was
then built on this top, first with the ECO scripts as they were and then with the two steps of commits
65cc4e9 and f27d346 (ECO revision, below).

Cause
-----

Run 041's top failed sign-off's ``electrical`` on 110 partition pins at SS, all on tie nets. The pending
row said that the timer gives a tie without arcs a slew that grows with the load. It does not: a driver
without arcs gets no slew, and each load gets the step response of the net's extracted RC. The tie
slews of run 041's own database (``make tie-slews TIE_DIR=<run 041>/vmac``) name the cause:

.. code-block:: text

   u_lane0    207 pins, worst    200.49 ps at u_lane0/ft_in_data[8] (_12864_), median    53.59 ps
   u_lane3    207 pins, worst   5049.99 ps at u_lane3/ft_in_data[40] (tie_split_17), median   311.86 ps

``u_lane3``'s outer edge was the core's edge, with no row beside it, so the placer put its ties in the
north-east corner (y = 106 um) and their nets ran down that edge on lower layers: ``tie_split_17``
holds 10.8 kohm and 64 fF of wire. ``u_lane0``'s ties stood in the west bay beside their pins; only its
first run, which mixed status clears on the south edge with feedthrough inputs 50 um up the west edge,
came near the limit. The same script gives 5049.99 ps on ``u_lane3/ft_in_data[40]``, sign-off's
figure.

Fix
---

- An east bay: the west bay gives 4 um of its 16 um, so the outline stays 648.864 x 108.976 um and
  every partition moves 4.032 um west. The east bay has 353 rows of 58 sites beside ``u_lane3``
  (``make check-top``: "west bay 11.784 um, 353 rows of 198 sites over 95.310 um; east bay 4.224 um,
  353 rows of 58 sites over 95.310 um").
- Ties at their pins (``flow/top_ties.py``): each run of at most 8 pins of one partition edge within
  4 um gets a FIRM tie on the first free site beside it. 60 ties now drive the 426 tied partition pins
  (27 did in run 041), 26 in each bay, 2 under each lane's status clears.
- The M7 and M9 straps moved with the partitions (offsets 6.328 and 5.416 um), and one more M7 pair
  stands over the east bay's rows. The top's power grid check and sign-off's ``grid`` pass.

Results
-------

Slew at SS of every tied pin (``make tie-slews``), by far lane:

.. list-table::
   :header-rows: 1

   * - lane
     - run 041: worst / median (ps)
     - pins over 155 ps
     - run 042: worst / median (ps)
   * - ``u_lane0`` (207 pins)
     - 200.49 / 53.59
     - 10
     - 38.20 / 26.09
   * - ``u_lane3`` (207 pins)
     - 5049.99 / 311.86
     - 170
     - 38.71 / 26.80
   * - ``u_lane1``, ``u_lane2`` (6 status clears each)
     - 0.34 / 0.33, 0.30 / 0.25
     - 0
     - 0.15 / 0.14, 0.12 / 0.11

The worst run of 8 gives 38.7 ps, as the plan's bound of about 40 ps says; the lowest pin limit at SS is
155 ps. The longest routed tie net is 5.755 um (``make check-top``).

.. list-table::
   :header-rows: 1

   * - top
     - run 041
     - run 042
   * - sign-off (``--record``)
     - OPEN (28 passed; ``electrical`` on the pending row)
     - PASS (29 passed)
   * - ``electrical``, slew at SS
     - 110 pins over, worst 5.05 ns
     - 0 pins over, worst ``mac_addr[27]/D`` 0.2542 ns (0.32 allowed)
   * - setup SS / hold FF (sign-off)
     - +34.2 / +7.1 ps
     - +25.2 / +10.0 ps
   * - worst setup path
     - 
     - ``cmd_data[63]`` to ``command_valid/D``
   * - flat timing, setup SS / hold FF (func)
     - +25.14 / +5.58 ps
     - +25.14 / +5.58 ps, every pin's slew within its limit at every corner and mode
   * - top cells, placed (strip)
     - 8,494 (131,402)
     - 8,561 (131,469)
   * - wire length, power at TT
     - 112,864 um, 150.83 mW
     - 111,397 um, 150.85 mW

The setup figure at the top fell by 9.0 ps on the register port's command path, which starts in the
narrower west bay; it stays positive, and flat timing's worst path is the lane's own, as before.

Flat timing's slew check now judges tie nets too. On run 041's layout it fails, as it must:

.. code-block:: text

   FAIL func SS setup: worst 25.14 ps, ... 129 s
     110 pins over their slew limit at SS in func (110 on tie nets), the worst u_lane3/output2802/A 5155.04 ps (at most 320.00), tie net
   FAIL func TT hold: worst 12.96 ps, ... 131 s
     112 pins over their slew limit at TT in func (112 on tie nets), the worst u_lane3/output2802/A 5170.38 ps (at most 320.00), tie net

On run 042's layout all six runs pass. ``make check-top`` fails on run 041's top on its bays ("no rows
in the east bay") and its ties (fanouts of 16, PLACED ties, a tie 32 um from its edge), and passes on run
042's.

The report in the checkout's root
---------------------------------

The global router keeps the congestion report's file name as a pointer into the string that
``global_route -congestion_report_file`` was given, and a later route of the same session that ends
with overflow writes its report there, whether or not that call names a file. The string lives only as
long as the call. Of the calls in the lane's electrical rounds, only the ``global_route
-end_incremental`` of a round that changes nothing named no file, so that is the call that wrote the
report, under whatever the freed memory then held, into the working folder, the checkout's root. A short
session on run 041's readout shows the mechanism: after a route that names ``first_named.rpt`` and the
deletion of that file, a second route that names no file writes ``first_named.rpt`` again. The garbled
name itself, which needs the freed memory to be reused, was not reproduced. Run 043 found run 041's
report, word for word, in the report that the lane's round 2 now writes under ``build/``.

.. code-block:: tcl

   proc first_route {} {
     global_route -allow_congestion -congestion_iterations 2 \
       -congestion_report_file [string cat /tmp/grtrepro/first _named.rpt]
   }
   first_route
   file delete /tmp/grtrepro/first_named.rpt
   global_route -allow_congestion -congestion_iterations 2
   # files: /tmp/grtrepro/repro.tcl /tmp/grtrepro/first_named.rpt /tmp/grtrepro/repro.log

(with ``set_global_routing_layer_adjustment M2-M6 0.9`` to force overflow). Every ``global_route`` of
the flow now names its file under ``build/`` through ``congestion_report``, whose array keeps the
string alive for the session. ``make signoff`` now ends with ``flow/checkout_files.py compare``, which
fails when the run added, changed or removed a file outside ``build/`` other than
``runs/signoff.csv``:

.. code-block:: text

   $ (a stray file written into the checkout root)
   $ python3 flow/checkout_files.py compare build/checkout.before --allow runs/signoff.csv
   checkout files: FAIL, 1 file outside build/ added, changed or removed by the run:
     added: '\x01\x7f?garbled.rpt'
   exit status 1

ECO revision
------------

The ECO scripts ran first as they were (commit 43749ef's, on the new top), and ``make eco-frozen`` wrote
the two tops' ``[frozen]`` except lists from their reports (commit 43749ef): the new scan order changed
the scan neighbours that they list, and the lane's list stayed as it was. The blanked-samples top gave
SIGNOFF PASS with ``--record`` (30 passed; 48 cells added, 0 moved), and the guard-overflow lane came out
byte-equal to run 041's. The guard-overflow top failed sign-off's ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 229 s
           fail slew/func/SS: 6 pins over; worst guard_overflow_cell_111/A 0.3812 ns (at most 0.32), guard_overflow_cell_103/A 0.3764 ns (at most 0.32)

and flat timing at SS found the same six pins. The patch hangs two new AND3 gates in the south corridor
(``guard_overflow_cell_111`` at x = 98.6 um, ``guard_overflow_cell_103`` at 93.1 um) on two nets driven
by INVx1 cells of the register port in the west bay (``_10670_`` and ``_10673_``, at x = 2 to 3 um,
y = 39 to 41 um), about 125 um of wire each. The revision may not resize a start cell, and the ECO's
repair holds every net with a start driver, so nothing repaired these two. On run 041's top the same
gates stood 27 um and 11 um further west and the nets passed; no check had shown how close they were.

Two steps were added to the ECO method, and the rest is as before:

- ``flow/eco_route.tcl`` moves new loads that lie more than 40 um from a start driver behind a BUFx2 of
  the revision's own beside the driver, and repair then treats that net as any new net (commit
  65cc4e9). Clock nets are left out: the first try also buffered two clock leaves that fed new flops,
  and hold at FF fell to -9.2 ps on one endpoint.
- ``flow/eco_cones.py`` moves a new flop that stands more than 20 um from its clock leaf's driver towards
  it (commit f27d346). With the first step alone the guard-overflow top failed sign-off's ``clocks``:
  ``u_regs.guard_flag[3]/CLK`` at 64.333 ps against 60 ps at TT, 65 um from its leaf's BUFx8 in a
  channel. It now stands 11 um from it.

The blanked-samples patch and the lane's patch did not change with the second step, and the lane's
database is byte-equal to run 041's after both. ``make eco-frozen`` wrote the guard-overflow top's list
again (commit f27d346).

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off (``--record``)
     - setup SS / hold FF (ps)
     - added / moved (``frozen``)
     - far-load buffers
   * - blanked samples, ``vmac``
     - PASS (30 passed)
     - +25.3 / +9.5
     - 50 / 0
     - 2
   * - guard overflow, ``vmac_lane``
     - run 041's (byte-equal database)
     - +19.5 / +5.9
     - 27 / 0
     - 0
   * - guard overflow, ``vmac``
     - PASS (30 passed)
     - +25.8 / +9.5
     - 96 / 0 (20 start cells removed)
     - 11

Flat timing of both revisions passes at SS, TT and FF in both modes, every pin's slew included
(blanked samples: setup +25.14 ps, hold +5.58 ps at FF; guard overflow: setup +19.47 ps, on the lane's ECO path as in run 041, hold +5.58 ps at FF).

Every sign-off run here was a ``--record`` run, and its figures are the rows of ``vmac``,
``vmac-blank_samples`` and ``vmac-guard_overflow`` in ``runs/signoff.csv``. No ``--release`` run was made.
``make ir-sum-eco-*``: 0.92% + 0.32% = 1.24% on each revision. The scan shift simulation passes on the
base top (12 chains) and on both ECO tops and the ECO lane. ``make tie-slews`` on both ECO tops gives the
base's figures (the ECO of guard overflow takes one status clear a lane off its tie).

What is open
------------

- The closing run: every level from an empty ``build/``, both revisions, with the release bars.
- The partitions were not built here. Run 043, the closing run's start from an empty ``build/``, built
  both byte-equal to run 041's.
