Run 035: make signoff from a clean checkout, release 1.1
========================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_RERECORD=1`` in a fresh clone with ``build/`` a link to an
empty folder, 8 threads a level, two levels at a time. Two tries were stopped when a partition's final
report showed a miss, each fixed by a commit; the third is the run whose figures the README, the
release note and ``runs/signoff.csv`` carry.

.. list-table::
   :header-rows: 1

   * - time (UTC, 2026-12-26)
     - commit
     - what ran, and what it found
   * - 07:09 to 08:14
     - 5f05e47
     - First try, with every port buffer behind a delay cell taken out (run 031). The final lane
       missed hold at FF by 2.46 ps at ``u_accum.addend_real[22]/SI``, behind ``scan_in[0]``: its
       delay cell drove the 85 um wire to the chain's first flop and was resized to a buffer at
       global route. Fixed in 9349c28: a port buffer goes only where its loads lie within 10 um of the
       delay cell.
   * - 08:15 to 09:05
     - 9349c28
     - Second try. The final lane missed setup at SS by 4.6 ps at ``rd_data[193]``: global route's
       setup repair stopped at its 10 ps margin (+10.8 ps) and the path lost 15.4 ps to extraction.
       Fixed in a03ad41: the partitions' global route repairs setup to the tree stage's 20 ps.
   * - 09:06 to 13:09
     - a03ad41
     - The closing run: every level of the base, the ECO revision on it, every sign-off run with
       ``--record`` and then ``--release``, and every check of the project's own.

Twice during the top's sign-off runs, after the partitions' runs, the checkout was moved on (``git
pull --ff-only``), in the end to commit 2c13c02, before the ECO revision's sign-off runs began: its ECO configurations carry the ``[frozen]`` except lists that
``flow/eco_frozen.py`` wrote from this base's ECO reports (the scan neighbours of the new flops differ
from those of run 027's base, so the committed lists would have failed ``frozen``), and its
``signoff/pending`` lists the base's misses (no row names the top, so its release run's verdict is the
same either way). The commits between change nothing else that a stage or a run reads.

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
     - FAIL (27 passed; clocks)
     - FAIL (28 passed; clocks)
     - +9.6 / +6.0
     - 25,900
     - 0.32%
     - 32.56
   * - vmac_readout
     - FAIL (27 passed; electrical)
     - FAIL (28 passed; electrical)
     - +44.6 / +4.9
     - 20,090
     - 0.28%
     - 16.51
   * - vmac
     - FAIL (28 passed; levels)
     - FAIL (29 passed; levels)
     - +42.4 / +6.0
     - 8,355
     - 0.92%
     - 150.84 (the strip)

The tools' lines::

    vmac_lane     fail slew/func/TT: 63.13 ps (at most 60), u_accum.context_value[445]/CLK; 4 of 4710 pins over
    vmac_readout  fail slew/func/FF: 37 pins over; worst place447/A 0.3341 ns (at most 0.32), _26022_/A 0.334 ns (at most 0.32)
    vmac          fail vmac_lane: build/signoff/vmac_lane/report.json says FAIL
                  fail vmac_readout: build/signoff/vmac_readout/report.json says FAIL

The lane's four pins hang on one leaf, ``clknet_4_0_0_u_accum.g_context[2].gated_clk``: 22 flops on
96 um of wire from one BUFx12f, the same leaf in both tries before; run 027's lane, built with the same
tree and without the port buffer change, passed ``clocks``. The readout's 37 pins are the loads of one
net, ``net451``: a BUFx10 that placement's repair put in, driving 92 loads over 99 um. The readout built
at 4 threads in run 031 passed ``electrical`` with the same scripts but for the 10 um rule, so the miss
comes with the detailed route. The top's own checks all passed: its electrical worst is ``_12798_/B``
at 0.3189 ns (the pin that failed run 027), its clock-pin slew 41.3 ps, port skew 25.9 ps, drc clean.
``ir-sum``: 0.92% + 0.32% = 1.23% against 2.5%.

Checks of the project's own, base
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup at SS (func / shift)
     - +36.89 / +467.00 ps
   * - flat timing, hold at FF (func / shift)
     - +1.00 ps / **-2.47 ps, one endpoint fails**
   * - scan shift simulation
     - pass: lane 2 chains, readout 2, top 12
   * - four-state reset simulation
     - pass, 19 control outputs
   * - floorplan checks of both partitions, checks of the top
     - pass

The flat miss::

    smp_data[72] (in)                               331.44
    input1833/Y (BUFx2_ASAP7_75t_L)                 341.43
    u_lane2/hold3299/Y (HB4xp67_ASAP7_75t_L)        372.21
    u_lane2/hold3300/Y (HB4xp67_ASAP7_75t_L)        405.11
    u_lane2/smp_slice[8]/D                          405.28   required 407.74   slack -2.47

The top's port reaches the lane's stream register through the top's port buffer and the lane's two
delay cells; the lane's own port buffer is gone, and the lane's repair against its 0 ps budget left
2.5 ps too little once the lane's clock is counted from the top's port. Run 027 had +0.36 ps on this
kind of path, with the lane's port buffer.

ECO revision
------------

The ECO builds ran beside the base's sign-off runs; run 033 gives their reports and except lists.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--record``
     - ``--release``
     - setup SS / hold FF (ps)
     - cells added, moved
     - power TT (mW)
   * - blanked samples, vmac
     - FAIL (29 passed; levels)
     - FAIL (30 passed; levels)
     - +37.8 / +6.0
     - 49, 0
     - 150.87 (the strip)
   * - guard overflow, vmac_lane
     - OPEN (28 passed; clocks, a pending row)
     - FAIL (29 passed; clocks)
     - +9.6 / +6.0
     - 27, 0
     - 32.58
   * - guard overflow, vmac
     - FAIL (29 passed; levels)
     - FAIL (30 passed; levels)
     - +37.1 / +7.8
     - 92, 0
     - 150.98 (the strip)

``ir-sum``: 1.23% after blanked samples, 1.24% after guard overflow. Flat timing: blanked samples
+36.89 ps at SS, hold +0.83 ps (func) and -2.53 ps (shift) at FF; with guard overflow +30.33 ps,
+0.94 and -2.07 ps. Scan shift passed through every chain after each step, and the four-state reset
simulation on the RTL of each step.

``make handoff`` in this checkout then wrote the views of both revisions.
