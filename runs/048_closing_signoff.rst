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
  run from a scratch checkout on this run's flat export: every level in both modes, 0 clock pins without
  a rising edge (lane 4,755, readout 3,735, the strip 24,287 with 9,600 registers behind its 48 clock
  gates); the strip's worst hold to a gated scan input at FF +7.47 ps, in ``u_lane0``
  (``runs/excerpts/048_clocked_base.txt``).

Layout pictures of this run: ``runs/vmac_final_048.png``, ``runs/vmac_lane_final_048.png``,
``runs/vmac_readout_final_048.png``.

Not in this record
------------------

The resumed run was still going when this part of the record was written (00:10 UTC on 2026-12-29): the
ECO revision (the guard-overflow lane in its ECO route) and the metal-only revision with their sign-off
runs, flat timing, clocked-register check and scan shift, the base's scan shift and correlation, the
checkout check and ``make handoff``. None of those results is claimed here.
