Run 044: make signoff from a clean checkout, release 1.3
========================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1 THREADS=8`` in a fresh clone of commit 16fc57f
with ``build/`` a link to an empty folder, 8 threads a level, two levels at a time, in one invocation
from 15:25 to 19:08 UTC on 2026-12-27. The checkout was not moved during the run. It built every level
of the base, wrote every level's timing views, built the ECO revision on the base, ran every sign-off
configuration with ``--record`` and then ``--release``, and ran every check of the project's own on both
revisions. ``make handoff`` then ran in the same checkout, after ``make signoff`` had ended (19:09 to
19:12 UTC). The commits between 526788c (the last that changes a file that a stage reads) and
16fc57f change records and documents only. The ECO configurations' ``[frozen]`` except lists are those
that ``make eco-frozen`` wrote from run 042's ECO reports (commits 43749ef, f27d346).

Build
-----

- The partitions' final databases, GDS and netlists are byte-equal to run 041's (``cmp``), as run 043
  found for its start of this run: the release's changes to the scripts that the partitions read leave
  their commands as they were.
- The top's final database and GDS are byte-equal to run 042's, the trial of this release's top on run
  041's partitions, and so are the three ECO databases (the blanked-samples top, the guard-overflow lane
  and top). So run 042's pictures (``runs/vmac_final_042.png``, ``runs/vmac_east_bay_042.png``) show
  this run's top, and the partitions' pictures of release 1.1 show its partitions (runs 037, 041).
- The flow's last reports before sign-off: the top at global route +11.4 / +10.3 ps (setup SS / hold
  FF), overflow 0.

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
     - PASS (29 passed)
     - PASS (30 passed)
     - +25.2 / +10.0
     - 8,561
     - 0.92%
     - 150.85 (the strip)

``signoff/pending`` is empty, and the top's ``electrical`` passes its 13 items at every corner and mode.
Die 70,711 um2 (648.864 x 108.976 um, aspect 5.95), channels 10.032 to 10.056 um (``make check-top``).

ECO revision: sign-off
----------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - placed cells
     - added / moved (``frozen``)
   * - blanked samples, ``vmac``
     - PASS (30 passed)
     - PASS (31 passed)
     - +25.3 / +9.5
     - 8,611
     - 50 / 0
   * - guard overflow, ``vmac_lane``
     - PASS (29 passed)
     - PASS (30 passed)
     - +19.5 / +5.9
     - 25,731
     - 27 / 0
   * - guard overflow, ``vmac``
     - PASS (30 passed)
     - PASS (31 passed)
     - +25.8 / +9.5
     - 8,687
     - 96 / 0 (20 start cells removed)

The ECO revision's strip holds 131,703 placed cells. Power at TT: 150.87 mW after ECO 1, 150.99 mW after
ECO 2 (lane 32.58 mW). ``runs/signoff.csv`` is this run's ``--record`` output; its content equals the
file at 16fc57f, whose three top rows came from run 042's ``--record`` runs of the same databases.

Tie nets
--------

``make tie-slews`` on this run's top (a copy of its final database and extraction), beside run 041's:

.. list-table::
   :header-rows: 1

   * - lane
     - run 041: worst / median (ps)
     - run 044: worst / median (ps)
   * - ``u_lane0`` (207 pins)
     - 200.49 / 53.59
     - 38.20 / 26.09 (``ft_in_data[135]``, ``tie_u_lane0_W_19``)
   * - ``u_lane3`` (207 pins)
     - 5049.99 / 311.86
     - 38.71 / 26.80 (``ft_in_data[135]``, ``tie_u_lane3_E_49``)
   * - ``u_lane1``, ``u_lane2`` (6 status clears each)
     - 0.34 / 0.33, 0.30 / 0.25
     - 0.15 / 0.14, 0.12 / 0.11

The lowest pin limit at SS is 155 ps. ``make check-top``: "60 ties drive 426 partition pins, at most 8
each within 4.000 um; longest routed tie net 5.755 um (tie_u_lane2_S_30)". Sign-off's ``electrical``
judges every tied pin at SS, TT and FF and finds none over its limit; flat timing's slew check, tie nets
included, passes at every corner and mode of both revisions.

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing, setup at SS (func / shift)
     - +25.14 / +389.24 ps
     - blanked samples +25.14 / +389.24 ps; with guard overflow +19.47 / +221.62 ps
   * - flat timing, hold at TT and at FF (func / shift)
     - TT +12.96 / +12.96 ps, FF +5.58 / +5.58 ps
     - both steps: TT +12.96 / +12.96 ps, FF +5.58 / +5.58 ps
   * - flat timing, every pin's slew, tie nets included
     - no pin over its limit
     - no pin over its limit, both steps
   * - correlation of the views with flat timing (``correlate-base``, ``correlate-eco``)
     - PASS; worst optimism setup / hold: lane 0.65 / 1.12, readout 0.60 / 0.99, top 1.39 / 1.38 ps
     - PASS; worst optimism lane 0.65 / 1.12, readout 0.60 / 0.99, top 1.39 / 1.38 ps
   * - scan shift simulation
     - pass: lane 2 chains, readout 2, top 12
     - pass: top 12 chains after each step, lane 2
   * - four-state reset simulation
     - pass, 19 control outputs
     - pass, 19 control outputs, on the RTL of each ECO step
   * - floorplan checks of both partitions, checks of the top (bays and ties included)
     - pass
     - not run (the ECOs keep the floorplan)
   * - ``ir-sum``
     - 0.92% + 0.32% = 1.24%
     - 1.24% after each ECO
   * - ``flow/checkout_files.py compare`` at the end of ``make signoff``
     - PASS: 303 files outside ``build/`` as before the run (``runs/signoff.csv`` allowed to change)
     - 

The correlation tables of both revisions are ``runs/excerpts/044_correlation_*`` and the top's
crossings beside flat timing ``runs/excerpts/044_crossings_*``: the largest optimism at a crossing is
3.89 ps in hold at SS on the resets into the partitions (3.90 ps on the ECO revision, 4.65 ps in run
041), the budget reference of Design review, R43; within 2.62 ps elsewhere at SS and 1.96 ps at FF.

Against release 1.2 (run 041)
-----------------------------

Held or better: every partition figure (equal databases), flat func setup at SS (+25.14 ps, +19.47 ps
with guard overflow) and hold at FF (+5.58 ps in both modes), the top's sign-off hold at FF (+7.1 to
+10.0 ps; ECO tops +7.1 / +7.4 to +9.5 / +9.5 ps), the correlation (at most 1.39 ps against 1.42 ps),
strip placed cells 131,469 (at most 132,000), IR sum 1.24% (2.5%), outline and channels.

Not held:

- the top's sign-off setup at SS: +34.2 to +25.2 ps (blanked samples +34.2 to +25.3, guard overflow
  +32.7 to +25.8 ps), on the register port's command path (``cmd_data[63]`` to ``command_valid/D``),
  which starts in the narrower west bay (run 042);
- flat timing's shift-mode setup at SS: +446.48 to +389.24 ps on the base, +270.27 to +221.62 ps with
  guard overflow. The worst path is the same bounded crossing in both releases, from the register
  port's ``held_addr`` (``reg_clk``) through the address decode to a ``scratch`` flop (``clk``) under
  its 1000 ps ``set_max_delay``. The worst path now starts at ``held_addr[4]`` and passes two buffers
  and an inverter (``place1428``, ``_10599_``, ``place1323``) before the decode, whose OR3 drives 14
  loads at 175 ps of slew; run 041's started at ``held_addr[3]`` with one buffer, its OR3 at 10 loads
  and 82 ps. The register port stands in the west bay, 4 um narrower now; the two layouts were not
  compared further;
- power at TT on ``workload``: 150.85 mW against 150.83 mW (+0.02 mW); the strip's top has 67 more
  placed cells (33 more ties among them) and 1,467 um less wire; the rise was not traced further.

Hand-off
--------

``make handoff`` wrote the views of both revisions into ``build/handoff`` (built, not committed): for
every level GDS, LEF, netlist, SPEF at SS, TT and FF, the SDC of each mode, and the timing views of the
Clevedon-VMAC integration note, Timing views: ``<level>_<slow|typical|fast>_<func|shift>_<late|early>.lib``
and the sign-off views ``<level>_<slow|typical|fast>.lib`` (23 files a level). It took
three minutes, since ``make signoff`` had built the views that it copies; run again, it found every file
up to date and ended with status 0.

Excerpts
--------

Every sign-off run's lines (``runs/excerpts/044_signoff_*``, by ``runs/excerpts/extract_signoff.py``)
and the correlation and crossing tables of both revisions are committed.

What stays open
---------------

- The three figures above that fell against release 1.2; each stays positive or, for power, within
  0.02 mW, and none is a sign-off bar.
- The README's weaknesses, unchanged by this run.
