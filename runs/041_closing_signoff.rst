Run 041: make signoff from a clean checkout, release 1.2
========================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` in a fresh clone of commit c746192
with ``build/`` a link to an empty folder, 8 threads a level, two levels at a time, in one invocation
from 02:59 to 08:56 UTC on 2026-12-27. The checkout was not moved during the run. It built every level
of the base, wrote every level's timing views, built the ECO revision on the base, ran every sign-off
configuration with ``--record`` and then ``--release``, and ran every check of the project's own on both
revisions. ``make handoff`` then ran in the same checkout (07:45 to 08:16 UTC, beside the ECO revision's sign-off runs).

Before it started, ``signoff run signoff/vmac.toml --only electrical`` (signoff 1.6d) on run 040's top
tried the pending tie-net row again: the same partition pins fail (110 at SS, 32 at TT and at FF in each
mode). Commit c746192 gives those counts in the row.

Build
-----

The partitions' final databases are byte-equal to run 037's (``6_final.odb``, md5 compared), and the
top's, from its placement to its final database and GDS, to run 040's: the build repeats at 8 threads,
and the figures below equal those of runs 037 (partitions) and 040 (top, ECO revision).

Base: sign-off
--------------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - placed cells
     - IR drop
     - power TT (mW)
   * - vmac_lane
     - PASS (28 passed)
     - PASS (29 passed)
     - +24.8 / +5.9
     - 25,704
     - 0.32%
     - 32.56
   * - vmac_readout
     - PASS (28 passed)
     - PASS (29 passed)
     - +44.5 / +5.6
     - 20,092
     - 0.28%
     - 16.51
   * - vmac
     - OPEN (28 passed; ``electrical`` open on its pending row)
     - FAIL (29 passed; ``electrical``, since the release bars allow nothing open)
     - +34.2 / +7.1
     - 8,494
     - 0.92%
     - 150.83 (the strip)

The top's ``electrical`` check fails only on the pending row ``vmac:electrical:slew/*``: 110 partition
pins over their limit at SS and 32 at TT and at FF in each mode, all on the tie nets of the far lanes'
unused feedthrough inputs (worst ``u_lane3/ft_in_data[40]``, 5.05 ns against 0.215 ns at SS; run 040
gives the cause). Its other 12 items pass. Clock-pin slew at TT: lane 48.47 ps, readout 26.35 ps, top
37.42 ps (60 ps allowed); port skew at the top 27.3 ps. ``ir-sum``: 0.92% + 0.32% = 1.23% against 2.5%.

ECO revision: sign-off
----------------------

Every ECO configuration was first run with ``--record``, then with ``--release``:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - placed cells
     - added / moved (``frozen``)
   * - blanked samples, ``vmac``
     - OPEN (29 passed; ``electrical`` open on its pending row)
     - FAIL (30 passed; ``electrical``)
     - +34.2 / +7.1
     - 8,542
     - 48 / 0
   * - guard overflow, ``vmac_lane``
     - PASS (29 passed)
     - PASS (30 passed)
     - +19.5 / +5.9
     - 25,731
     - 27 / 0
   * - guard overflow, ``vmac``
     - OPEN (29 passed; ``electrical`` open on its pending row)
     - FAIL (30 passed; ``electrical``)
     - +32.7 / +7.4
     - 8,617
     - 96 / 0 (21 start cells removed)

The ECO revision's databases are byte-equal to run 040's (both tops) and run 037's (the lane). The
blanked-samples top's ``electrical`` fails only on the pending row, with the same pins as the base.

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing, setup at SS (func / shift)
     - +25.14 / +446.48 ps
     - blanked samples +25.14 / +446.48 ps; with guard overflow +19.47 / +270.27 ps
   * - flat timing, hold at TT and at FF (func / shift)
     - TT +12.96 / +12.96 ps, FF +5.58 / +5.58 ps
     - both steps: TT +12.96 / +12.96 ps, FF +5.58 / +5.58 ps
   * - flat timing, slew off tie nets
     - no pin over its limit
     - no pin over its limit, both steps
   * - correlation of the views with flat timing (``correlate-base``, ``correlate-eco``)
     - PASS; worst optimism setup / hold: lane 0.65 / 1.12, readout 0.60 / 0.99, top 1.42 / 1.39 ps
     - PASS; worst optimism setup / hold: lane 0.65 / 1.12, readout 0.60 / 0.99, top 1.27 / 1.39 ps
   * - scan shift simulation
     - pass: lane 2 chains, readout 2, top 12
     - pass: top 12 chains after each step, lane 2
   * - four-state reset simulation
     - pass, 19 control outputs
     - pass, 19 control outputs, on the RTL of each ECO step
   * - floorplan checks of both partitions, checks of the top
     - pass
     - not run (the ECOs keep the floorplan)
   * - ``ir-sum``
     - 0.92% + 0.32% = 1.23%
     - 1.23% after ECO 1, 1.24% after ECO 2

Correlation, worst over SS, TT and FF and both modes (model slack minus flat slack, ps), base:

.. list-table::
   :header-rows: 1

   * - level
     - optimism, setup / hold
     - pessimism, setup / hold
     - where the pessimism lies
   * - vmac_lane
     - 0.65 / 1.12
     - 18.20 / 33.62
     - feedthrough (``ft_in_data``, ``ft_out_data``); every other group under 1 ps
   * - vmac_readout
     - 0.60 / 0.99
     - 0.76 / 4.98
     - lane buses (``lane3_data``)
   * - vmac
     - 1.42 / 1.39
     - 15.06 / 14.63
     - ``scan_in[2]``; ``reg_rst_n`` and ``rst_n`` are bounded by the constraints alone

1,348 port checks are pessimistic by more than 10 ps, all on the lane's feedthrough (lumped pin
capacitance for 120 um of wire) and the top's ``scan_in[2]`` (121 um of wire before its first buffer),
as in run 039 and run 040. Before release 1.2, the 1.1 views on run 037's layouts missed by lane 17.79 /
19.44, readout 17.58 / 25.20 and top 132.68 / 47.22 ps of optimism (run 039).

The top's sign-off reading at the partition crossings against flat timing is the table of run 040,
unchanged to the hundredth: outputs of the partitions read 14 to 25 ps pessimistic where the bound
converts the sense, partition inputs up to 4.65 ps optimistic in hold at SS (the 7.2 ps budget
reference, Design review, R43), within 1.9 ps at FF.

Hand-off
--------

``make handoff`` wrote the views of both revisions into ``build/handoff`` (built, not committed): for
every level GDS, LEF, netlist, SPEF at SS, TT and FF, the SDC of each mode, and the timing views of the
Clevedon-VMAC integration note, Timing views: ``<level>_<slow|typical|fast>_<func|shift>_<late|early>.lib``
and the sign-off views ``<level>_<slow|typical|fast>.lib``, 23 files a level. It ran while the ECO
revision's correlation was reading the same ECO views, and, since the sign-off run's build of the ECO top's
views had not finished when it began, it wrote them a second time (identical content: the ECO top's
``vmac_fast.lib`` equals run 040's byte for byte); the correlation passed.

Other observations
------------------

- ``make signoff`` ended with ``Error 1`` from ``signoff-runs``: the three tops' ``--release`` runs
  failed on the pending row, and the make target fails when any step fails. Every other step passed.
- During the lane's routing stage (04:24 UTC) OpenROAD wrote a global-route congestion report under a
  garbled file name into the checkout's root: two horizontal-congestion entries on one clock leaf net
  (``clknet_2_3_0_u_accum.g_context[8].gated_clk``, usage 200 against a capacity of 3 and 5), from the
  incremental route of the electrical round. The lane's routing, DRC and sign-off passed, and its
  database equals run 037's; the file is not part of the build and was not committed. The cause inside
  OpenROAD was not looked into.
- Excerpts of every sign-off run (``runs/excerpts/041_signoff_*``, by
  ``runs/excerpts/extract_signoff.py``) and the correlation and crossing tables of both revisions
  (``runs/excerpts/041_correlation_*``, ``041_crossings_*``) are committed.

What stays open
---------------

- ``vmac:electrical:slew/*`` in ``signoff/pending`` (tool: tie drivers without arcs), on the base top and
  both ECO tops; so the top of each revision is SIGNOFF OPEN with ``--record`` and SIGNOFF FAIL with
  ``--release``, and ``make signoff`` ends with an error. Flat timing's slew check stands in.
- The partitions' electrical round and the top's still repeat about 40 lines; not shared (README).
