Run 025: make signoff from a clean checkout, base and ECO revision, with the release bars
========================================================================================

A fresh clone of the repository with ``build/`` a link to an empty folder, on 8 threads a level
(``THREADS``), two levels at a time.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-25)
     - commit
     - what ran
   * - 19:50 to 21:16
     - 5f19365
     - ``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` into the empty ``build/``: synthesis of
       every level, both partitions to GDS and views side by side, the top to GDS. The ECO stages
       had started when the run was stopped (21:21), before its sign-off phase, because run 024 had
       found the ECO's slew fault on the top of ECO 2 and the fix was ready.
   * - 21:39 to 23:21
     - 1be6ec0
     - ``make signoff SIGNOFF_RELEASE=1`` in the same checkout. No base stage ran again: every base
       stamp matched, since the commits between change only the ECO stage script, the sign-off
       targets and records. It built both ECO revisions, ran ``signoff run --release`` on every
       level of the base and of each revision (each ECO configuration first once with ``--record``,
       since the command writes the record in a run of its own), and every check of the project's
       own.

The base of this run is byte for byte the stage-by-stage build of runs 015 to 021: the final
databases, GDS and netlists of all three levels are equal (``cmp``), and so are their final
reports.

Base: sign-off with the release bars
------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - placed cells
     - IR drop
     - power TT (mW)
   * - vmac_lane
     - SIGNOFF PASS (29 passed)
     - +20.1
     - +6.6
     - 28,282
     - 0.32%
     - 32.7
   * - vmac_readout
     - SIGNOFF PASS (29 passed)
     - +30.0
     - +5.6
     - 20,984
     - 0.28%
     - 16.6
   * - vmac
     - SIGNOFF PASS (30 passed)
     - +31.4
     - +6.1
     - 8,467
     - 0.83%
     - 151.6 (the strip)

Each ``--release`` run compared its figures with ``runs/signoff.csv`` (rows of runs 015 and 021)
and found them within 2%. The top's clock-pin slew is 41.8 ps at TT, its port skew 23.5 ps, the
partitions' 17.0 and 9.2 ps. The top's drc check judged 0 markers. IR sum: top 0.83% + lane 0.32% =
1.15% against 2.5%.

ECO revision: sign-off with the release bars
--------------------------------------------

Each ECO configuration was first run once with ``--record`` (each passed, with its record check not
applicable), then with ``--release``. The readout is the base's in both steps.

.. list-table::
   :header-rows: 1

   * - step, level
     - verdict
     - setup SS (ps)
     - hold FF (ps)
     - placed cells
     - cells added, moved
   * - blanked samples, vmac
     - SIGNOFF PASS (31 passed)
     - +31.2
     - +8.6
     - 8,514
     - 47, 0
   * - guard overflow, vmac_lane
     - SIGNOFF PASS (30 passed)
     - +19.5
     - +6.6
     - 28,310
     - 28, 0
   * - guard overflow, vmac
     - SIGNOFF PASS (31 passed)
     - +31.7
     - +6.6
     - 8,582
     - 88, 0

The ECO stages (``5_eco.txt``):

- blanked samples, top: 41 cells from the patch (9 flops), a port buffer on ``smp_channel[7]``, 5
  delay cells; the repair of the new nets found nothing to do.
- guard overflow, lane: 24 cells from the patch (8 flops), a port buffer on ``status_clear[2]``, 3
  delay cells; nothing to repair.
- guard overflow, top: 64 cells from the patch (16 flops), 10 delay cells, and 14 buffers and 5
  resized new cells from the repair of the new nets (9 slew misses on estimated wires, the corridor
  stages' long hops); 20 gates of the old read data removed. Its final report lists no slew,
  capacitance or fanout violator.

Every ECO netlist passed ``frozen``, ``equiv`` and ``rtl``. The top's clock-pin slew is 45.2 ps at TT
after ECO 2 (41.8 before) and its port skew 23.9 ps.

Checks of the project's own
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - blanked samples
     - ECO revision
   * - flat timing, setup SS (func)
     - +24.38 ps
     - +24.38 ps
     - +19.54 ps
   * - flat timing, hold FF (func / shift)
     - +5.05 / +2.05 ps
     - +5.23 / +1.77 ps
     - +5.15 / +1.86 ps
   * - scan shift
     - pass: top 12 chains, lane and readout 2 each
     - pass: top 12 chains
     - pass: top 12 chains, lane 2
   * - four-state reset
     - pass, 19 outputs
     - pass
     - pass
   * - IR sum
     - 1.15%
     - 1.15%
     - 1.15%
   * - floorplan checks, checks of the top
     - pass
     - not run
     - not run

``make handoff`` in the same checkout then wrote all 33 views of each revision (11 a level) in about
8 minutes. Excerpts: ``runs/excerpts/025_signoff_*.txt`` (one file a sign-off run, made by
``runs/excerpts/extract_signoff.py``) and ``runs/excerpts/025_own_checks.txt``. The layout pictures of
the final levels are ``runs/vmac_final.png``, ``runs/vmac_lane_final.png``,
``runs/vmac_readout_final.png`` (base) and ``runs/vmac_eco_final.png``, ``runs/vmac_lane_eco_final.png``
(ECO revision).

Placed cells: 142,579 in the base strip and 142,806 in the ECO revision, against the specification's
about 120,000 (run 022 gives the breakdown).

