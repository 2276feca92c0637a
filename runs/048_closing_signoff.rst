Run 048: closing run with the shift-mode constraints that open the clock gates
=============================================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` in a fresh clone of commit 47ea53d with
``build/`` a link to an empty folder, 8 threads a level, two levels at a time, in one invocation from
17:04 UTC on 2026-12-28, on a new machine (15 cores) whose caches held no earlier build. The checkout was
not moved. Commit 47ea53d differs from run 047's inputs (commit e745c6b) by the fixes that run 046 found
(channel buffers at the top's ECO stage, the metal-only stage's hold on the extracted routes) and by the
shift-mode constraints: the lane's and the top's SDC now hold SE at 0 on every clock gate's own pin in
shift mode, and the model writers, flat timing and the correlation no longer do so themselves. The
functional mode is unchanged, so the flow builds what it built before. The ECO configurations' ``[frozen]``
except lists are those written from run 046's ECO reports.

The shift-mode constraints
--------------------------

With ``scan_en`` held at 1 by case analysis, OpenSTA passes no rising clock edge through an
``ICGx2_ASAP7_75t_L`` whose SE is 1, so the constraints of release 1.3 left every register behind a clock
gate without a clock in shift mode: in the lane's sign-off, in its hand-off SDC, and wherever the top read
the lanes as netlists. Only flat timing, the model writers and the correlation held SE at 0 themselves.
A case of kit cells shows it (an ICGx2 and a buffer clocking two SDFHx1, a third on the free clock, SE
held at 1 on its port): ``report_checks -path_delay min -to`` a gated flop's SI gives "No paths found",
and with SE held at 0 on the gate's pin the path is timed. The flop's clock pin then has a rising
arrival; with SE at 1 it has only a falling one (the gate passes the falling edge).

On this run's lane (``build/vmac_lane/6_final.odb``, exported by ``tests/flat/export.tcl`` in a scratch
checkout of commit 7d07cbc, its build apart), the new check ``tests/clocked/clocked.tcl`` at FF:

.. list-table::
   :header-rows: 1

   * - constraints
     - mode
     - register clock pins
     - without a rising edge
     - worst hold to the scan input of a gated register
   * - committed (SE held at 0 in shift)
     - func
     - 4,755
     - 0
     - (not reported in func)
   * - committed (SE held at 0 in shift)
     - shift
     - 4,755
     - 0
     - +7.47 ps, ``u_accum.context_value[1109]`` to ``context_value[1113]/SI``
   * - release 1.3's (commit 47ea53d^)
     - func
     - 4,755
     - 0
     - (not reported in func)
   * - release 1.3's (commit 47ea53d^)
     - shift
     - 4,755
     - 2,400 (every context register)
     - "No paths found": FAIL

The 2,400 registers behind the lane's 12 context clock gates are about half of its 4,755 clocked
registers. Excerpts: ``runs/excerpts/048_clocked_lane_shift.txt`` (the path in full) and
``runs/excerpts/048_clocked_lane_shift_without_se_hold.txt``.

``signoff run --only slack`` on the same lane with the committed constraints and, as a scratch
configuration (not committed), with those of commit 47ea53d^ gave the same worst figures in shift mode
(setup +2742.4 ps at SS, hold +7.313 ps at FF on ``u_ingest.g_stream[1].delay[30]/SI``, +28.7 ps at SS),
since the lane's worst shift paths lie outside the gated registers; the gated registers' own worst hold,
+7.47 ps in the flat session above, is now timed and passes (``runs/excerpts/048_signoff_lane_slack_only.txt``).

Resumption
----------

The run stopped at 22:28 UTC, the time of its log's last line, when the session that started it ended.
The steps then going were killed: the top's ``--record`` run, the base's timing views for the correlation
(``signoff-own-views``) and the blanked-samples top's ECO route. The build folder stayed. At 22:50 UTC the same clone was fast-forwarded to commit abb1cb6,
whose changes against 47ea53d are records, documents, the ECO patches' document hunks and the
clocked-register check with its targets in ``make signoff`` (no script or constraint of a built stage),
a new snapshot of the checkout was taken for the checkout check, and the run went on with::

    make -k -j 2 signoff-runs signoff-owns SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8 SIGNOFF_BASE_RUNS=0

which builds the ECO and metal-only revisions and runs their sign-off configurations and every check of
our own, and beside it, by hand, the base's top and IR sum, which ``SIGNOFF_BASE_RUNS=0`` leaves out::

    signoff run signoff/vmac.toml -j 8 --record
    signoff run signoff/vmac.toml -j 8 --release
    make ir-sum-eco-base

At 00:33 UTC that invocation was stopped (the guard-overflow top had been in its ECO route for five
minutes) and its remaining work split, so that the revisions' sign-off runs could start as each build
ended instead of after all three: the ECO and metal-only builds and then their own checks in one
invocation (``make eco-guard_overflow``, ``make eco-nop_opcode``, then ``make -k -j 2 signoff-eco-views
signoff-metal-views`` with ``signoff-eco-flat-``, ``-clocked-``, ``-scan-`` and ``-xcheck-`` of each
revision, ``THREADS=8``), and the sign-off runs by hand in the order that ``make signoff`` gives them,
each ``--record`` and then ``--release``, with the IR sum of each revision after its top: the
blanked-samples top, the guard-overflow lane, then the guard-overflow and the metal-only tops side by side
(two minutes apart), since both read the lane's run and neither the other's. ``make handoff THREADS=4``
wrote the views of the three revisions. The checkout check compared the checkout with the snapshot taken
at the resumption.

The stage stamps, which compare content, kept every stage whose inputs were unchanged: the revisions'
netlists (their synthesis stamps date from 21:36) and the base's layouts were not rebuilt. The partitions'
runs above (the lane's and the readout's ``--record`` and ``--release``) were not repeated.

Build
-----

The partitions and the top were built from 17:04 to 21:35 UTC. The lane's detailed routing took from
17:21 to 19:47 (its first iterations left 13,793, 2,264 and 1,752 violations; the readout's 6,983, 798 and
522), and the top's ECO stage from 20:25 to 21:30, so the build took longer than run 044's whole run.
Placement reproduced run 046's counts (lane 482 spares in 44 groups beside 24,273 cells of global
placement, readout 352 in 32 beside 18,709), and the sign-off figures below equal run 046's on its final
inputs; run 046's databases were not at hand to compare by content.

Base: sign-off
--------------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps), func; shift
   * - ``vmac_lane``
     - PASS (28 passed)
     - PASS (29 passed)
     - +22.0 / +7.3; shift +2716.8 / +7.3
   * - ``vmac_readout``
     - PASS (28 passed)
     - PASS (29 passed)
     - +38.6 / +5.0; shift +2733.4 / +5.0
   * - ``vmac``
     - PASS (29 passed)
     - PASS (30 passed)
     - +16.5 / +8.8; shift +449.8 / +8.8

The top's ``--release`` run took 38 minutes beside the ECO builds, 19 of them in ``drc``. The sum of
the static IR drops of the base: top 0.92% + lane 0.32% = 1.24% of the supply (limit 2.5%), PASS.

The lane is signed off with the release bars in both modes with the constraints that clock its 2,400
context registers in shift mode; its worst shift-mode hold, +7.3 ps at FF, is the same path as in the
functional mode (``u_ingest.g_stream[1].delay[30]/SI``), and the gated registers' own worst, +7.47 ps,
lies above it.

Checks of the project's own
---------------------------

- Flat timing of the base: setup at SS +14.52 ps (func), +449.79 ps (shift); hold at FF +5.03 / +5.03 ps,
  at TT +13.40 / +13.40 ps (func / shift); PASS.
- The clocked-register check (``make clocked-base``, added in commit 0dfb70d after this run's commit),
  run first from a scratch checkout on this run's flat export and again by the resumed run: every level
  in both modes, 0 clock pins without
  a rising edge (lane 4,755, readout 3,735, the strip 24,287 with 9,600 registers behind its 48 clock
  gates); the strip's worst hold to a gated scan input at FF +7.47 ps, in ``u_lane0``
  (``runs/excerpts/048_clocked_base.txt``).

Layout pictures of this run: ``runs/vmac_final_048.png``, ``runs/vmac_lane_final_048.png``,
``runs/vmac_readout_final_048.png``.

ECO and metal-only revisions
----------------------------

Built from 22:51 UTC on 2026-12-28 to 01:01 on 2026-12-29: the blanked-samples top's ECO stage 549 s
(44 cells added, 5 of them delay cells, 84 nets rerouted), the guard-overflow lane's 3,482 s (25 cells
added, 3 delay cells, 66 nets), the guard-overflow top's 680 s (77 cells added, 15 delay cells, 20 start
cells removed, 197 nets), and the metal-only stage 714 s. The metal-only change repeats run 046's: the
same 8 spares (seven gates and the flop ``spare_22_SDFHx1_0``) and one spare delay cell
(``spare_22_HB4xp67_0``), cells added, removed, moved or resized 0 of 403,028; touched paths before and
after: ``net1802`` +16.6 to +11.8 ps setup, +31.6 to +23.9 ps hold; ``error_opcode/D`` +727.2 / +38.9 ps;
the new register +35.0 / +23.9 ps (``build/eco/nop_opcode/vmac/5_eco.txt``; picture
``runs/vmac_metal_change_048.png``).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps), func; shift
   * - ``vmac-blank_samples``
     - PASS (30 passed)
     - PASS (31 passed)
     - +16.2 / +8.5; shift +449.8 / +8.5
   * - ``vmac_lane-guard_overflow``
     - PASS (29 passed)
     - PASS (30 passed)
     - +21.9 / +7.3; shift +2716.7 / +7.3
   * - ``vmac-guard_overflow``
     - PASS (30 passed)
     - PASS (31 passed)
     - +15.6 / +7.0; shift +233.7 / +7.0
   * - ``vmac-nop_opcode``
     - PASS (30 passed)
     - PASS (31 passed)
     - +10.85 / +7.0; shift +233.7 / +7.0

Every ``[frozen]`` check passed with the except lists written from run 046. The check lines of every
``--release`` run of this record, base included: ``runs/excerpts/048_signoff_release_runs.txt``. The sum of the static IR
drops is 1.24% for each revision (top 0.92% + lane 0.32%, limit 2.5%). Power at TT on ``workload``:
strip 151.26 mW (blanked samples), 151.37 mW (guard overflow), 151.38 mW (metal-only); the guard-overflow
lane 32.65 mW.

Checks of our own on every revision
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - blanked samples
     - guard overflow
     - metal-only
   * - flat timing, setup SS func / shift (ps)
     - +14.52 / +449.79
     - +14.60 / +449.79
     - +13.71 / +233.72
     - +8.95 / +233.72
   * - flat timing, hold FF / TT, both modes (ps)
     - +5.03 / +13.40
     - +5.03 / +13.40
     - +5.03 / +13.40
     - +5.03 / +13.40
   * - flat timing, pins over their slew limit (SS, both modes, tie nets included)
     - 0
     - 0
     - 0
     - 0
   * - clocked registers, strip: clock pins without a rising edge, each mode
     - 0 of 24,287
     - 0 of 24,296
     - 0 of 24,344
     - 0 of 24,344
   * - worst hold to a gated register's scan input, shift, FF (ps)
     - +7.47
     - +7.47
     - +7.45
     - +7.45
   * - scan shift
     - PASS: top 12 chains, partitions 2 each
     - PASS: top 12 chains
     - PASS: lane 2 chains, top 12 chains
     - PASS: top 12 chains
   * - four-state reset simulation
     - PASS, 19 outputs
     - PASS, 19 outputs
     - PASS, 19 outputs
     - PASS, 19 outputs
   * - correlation of the views, worst optimism lane / readout / top (ps)
     - PASS: 1.15 / 1.12 / 1.38
     - not run on its own: the correlation covers the base, the ECO revision after both steps and the metal-only revision
     - PASS: 1.15 / 1.12 / 1.39
     - PASS: 1.15 / 1.12 / 1.39

Run 047's flat-timing slew miss on the guard-overflow and metal-only revisions (``_12798_/B``, 322.10 ps)
is gone: 0 pins over their limit on every revision. The base's floorplan, spare and top checks passed
(lane 482 spares in 44 groups beside 25,715 placed cells, 1.87%; readout 352 in 32 beside 20,093, 1.75%;
top 249 in 26 beside 8,475, 2.94%). ``make handoff`` wrote the views of the base, the ECO revision and the
metal-only revision (exit 0). The checkout check passed: 354 files outside ``build/`` as at the
resumption, only ``runs/signoff.csv`` changed.

Layout pictures of the revisions: ``runs/vmac_blank_samples_final_048.png``,
``runs/vmac_lane_guard_overflow_final_048.png``, ``runs/vmac_guard_overflow_final_048.png``,
``runs/vmac_nop_opcode_final_048.png``.

Not in this record
------------------

The run was not one invocation of ``make signoff``: it was stopped with the session at 22:28 UTC and
resumed by hand as above. Nothing of it is left undone: every configuration of every level and revision
gave SIGNOFF PASS with the release bars, in both modes, and every check of our own passed. The run took
from 17:04 to 22:28 and from 22:50 to 03:14 UTC.
