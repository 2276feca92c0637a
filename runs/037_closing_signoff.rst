Run 037: make signoff from a clean checkout, release 1.1
========================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` in a fresh clone with ``build/`` a link to an
empty folder, 8 threads a level, two levels at a time. The first try was stopped when sign-off failed
the lane; the second is the run whose figures the README, the release note and ``runs/signoff.csv``
carry.

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-26)
     - commit
     - what ran, and what it found
   * - 13:35 to 15:45
     - 19afdf6
     - First try, with the fixes of run 036 but for the last. The lane's ``--record`` run failed
       ``routing`` and ``drc`` with thousands of misses, and ``clocks`` only on its two stale pending
       rows: the electrical rounds had extracted the routed lane in the routing session (run 036).
       Fixed in c514538; 14fda8a then took the partitions' slew rows and the tops' levels rows out of
       ``signoff/pending``.
   * - 15:50 to 20:33
     - 14fda8a
     - The closing run: every level of the base, the ECO revision on it, every sign-off run with
       ``--record`` and then ``--release``, and every check of the project's own.

During the base's sign-off runs the checkout was moved on (``git pull --ff-only``), in the end to
commit 7fa43cb, before the ECO revision's sign-off runs began: its two top ECO configurations carry
the ``[frozen]`` except lists that ``flow/eco_frozen.py`` wrote from this base's ECO reports (the scan
neighbours of the new flops moved with the top's placement; the lane's list came out unchanged). The
commits between change nothing else that a stage or a run reads (run record 036 and the README).

Build
-----

From the stage logs. The partitions' electrical rounds (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - partition
     - round 1
     - round 2
   * - ``vmac_lane``
     - three leaves split (flops up to 59.1, 61.8 and 57.4 ps at SS), 8 cells added or resized, 19 nets
       routed again
     - nothing to change
   * - ``vmac_readout``
     - 2 cells added or resized, 4 nets routed again
     - nothing to change

The lane's placement took out 201 feedthrough buffers from synthesis (``3_3_place.log``). The top's
tree stage repaired hold with the 10 ps allowance at the stream pins: 385 hold cells, then 286 port
buffers taken out behind delay cells (44 kept for loads beyond 10 um) and 27 hold cells more
(``4_cts.log``; run 035: 207 taken out, 42 kept). Its ECO stage ran all six electrical rounds, with 50, 7, 1, 1, 1 and 1
cells added or resized, in 2,205 s.
DRT's own checker (``drt::check_drc``, whole die) found 155 markers on the final lane and 63 on the
final readout, against 169 on run 035's lane, which passed sign-off.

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
     - +55.7 / +9.9
     - 8,371
     - 0.92%
     - 150.82 (the strip)

The lane's worst clock-pin slew at TT is 48.47 ps (60 ps allowed; run 035: 63.13 ps), the readout's
26.35 ps and the top's 54.97 ps. ``ir-sum``: 0.92% + 0.32% = 1.23% against 2.5%.

Checks of the project's own, base
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup at SS (func / shift)
     - +25.14 / +456.65 ps
   * - flat timing, hold at FF (func / shift)
     - +5.58 / +5.58 ps; the stream pins to the lanes +12.61 ps in shift mode (run 035: -2.47 ps)
   * - scan shift simulation
     - pass: lane 2 chains, readout 2, top 12
   * - four-state reset simulation
     - pass, 19 control outputs
   * - floorplan checks of both partitions, checks of the top
     - pass

Cells (``make cell-breakdown`` on the final databases)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - lane, run 035
     - lane, run 037
     - readout, run 035
     - readout, run 037
     - top, run 035
     - top, run 037
   * - from synthesis (logic, scan flops, buffers)
     - 23,255
     - 23,054
     - 18,376
     - 18,376
     - 6,732
     - 6,732
   * - clock tree
     - 420
     - 423
     - 212
     - 212
     - 210
     - 210
   * - timing repair (placement, ``load_slew``, ``wire``)
     - 1,472
     - 1,473
     - 478
     - 479
     - 732
     - 703
   * - hold repair
     - 325
     - 326
     - 533
     - 534
     - 409
     - 533
   * - port buffers
     - 427
     - 427
     - 489
     - 489
     - 271
     - 192
   * - placed cells
     - 25,900
     - 25,704
     - 20,090
     - 20,092
     - 8,355
     - 8,371

The strip has 131,279 placed cells (run 035: 132,045; release 1.0: 142,579), 721 under the recovery
target of 132,000. SLVT share: lane 6.4%, readout 4.2%, top 6.3%. Cells on scan hops: lane 131 (115 on hops
within a gate, 16 on the 24 hops across gates), readout 78, top 92 on its 1,512 hops.

ECO revision
------------

The ECO builds ran beside the base's sign-off runs; their except lists came from this base's ECO
reports (above).

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - cells added, moved
     - placed cells
     - power TT (mW)
   * - blanked samples, vmac
     - PASS (30 passed)
     - PASS (31 passed)
     - +43.6 / +9.9
     - 48, 0
     - 8,419
     - 150.85 (the strip)
   * - guard overflow, vmac_lane
     - PASS (29 passed)
     - PASS (30 passed)
     - +19.5 / +5.9
     - 27, 0
     - 25,731
     - 32.58
   * - guard overflow, vmac
     - PASS (30 passed)
     - PASS (31 passed)
     - +42.9 / +9.5
     - 88, 0
     - 8,487
     - 150.96 (the strip)

``ir-sum``: 1.23% after blanked samples, 1.24% after guard overflow. Flat timing: blanked samples
+25.14 ps at SS, hold +5.58 ps (func) and +5.58 ps (shift) at FF; with guard overflow +19.47 ps,
+5.58 and +5.58 ps. Scan shift passed through every chain after each step (top 12 chains, lane 2),
and the four-state reset simulation on the RTL of each step. The ECO revision's strip has 131,503
placed cells; its SLVT share is 6.4% in the lane and 6.2% in the top (``make cell-breakdown`` with
``CELL_DIR``).

The run ended at 20:33 UTC. ``make handoff`` in the same checkout then wrote the views of both
revisions, and ``.ci/run`` passed on a clean clone of da944ce with an empty HOME ("ci: 4 passed, 0
failed").
