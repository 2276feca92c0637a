Run 010: partitions routed to GDS and signed off
================================================

Commits 33f3833 to 6666903. Both partitions were taken from synthesis to GDS
with ``make final-vmac_lane views-vmac_lane`` and the readout's equivalent, at
eight threads each, side by side, and then judged by ``signoff run`` with
``--record``.

Detailed routing
----------------

In run 008 the readout's router stalled near 10,000 violations and the lane's
near 21,000. Most markers were M2 rect-only and end-of-line keep-out at clock
pins and bends. The clock nets carried a non-default rule at twice the width
on every layer. The kit's width table allows no double-width wire on M2 to M6
(M4 takes 0.024 um, then 0.12 um), so every doubled clock wire that bent or
reached a pin broke the rect-only rule, and no rerouting could mend it.

We keep the default width and double only the spacing, on M4 to M6 where the
tree runs. M2 and M3, which reach the pins, keep the default rule. Fill now
takes the SLVT fillers too (DPL-0050 otherwise).

.. list-table::
   :header-rows: 1

   * - router violations
     - vmac_lane
     - vmac_readout
   * - run 008, double width and spacing
     - 21,341 after the first iteration, not converging
     - 9,959 after the third iteration, not converging
   * - run 010, double spacing on M4 to M6
     - 0 after 6 iterations (13,714 after the first)
     - 0

Parasitics
----------

The first sign-off run of the readout left 80 nets without parasitics, and
power and IR could not run::

    [WARNING STA-1652] .../parasitics/TT.spef line 1155146, pin res_data[43]:8 not found.
    fail SS: 80 of 21824 loaded nets have no or partial parasitics (unrouted or open?)

Synthesis had given each output-port flop its port's name, so a cell and a net
shared the name ``res_data[43]`` and the SPEF reader took the net's nodes for
pins of the cell. Synthesis now adds ``_reg`` to any cell that has a net's name
(80 cells in the readout, 200 in the lane, 32 in the top). The first lane run
also had three pins 4% over the slew limit at SS (``place2164/A`` 0.333 ns
against 0.32), so repair at global route now keeps 10% of the slew and
capacitance limits back.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - vmac_lane
     - vmac_readout
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, func
     - +6.4 ps
     - +31.3 ps
   * - hold at FF, func
     - +7.0 ps
     - +5.6 ps
   * - clock latency, skew at SS
     - 204.1 ps, 53.0 ps
     - 198.3 ps, 14.3 ps
   * - die
     - 147.744 x 82.080 um
     - 79.488 x 82.080 um
   * - placed cells, cell area
     - 28,468, 4,324.5 um2
     - 20,955, 3,105.5 um2
   * - utilization (sign-off, with macros)
     - 61.0%
     - 53.0%
   * - power at TT, static IR drop
     - 32.8 mW, 0.34%
     - 16.6 mW, 0.31%
   * - DRC (judged), router markers
     - 0, 0
     - 0, 0

The timing that touches an SRAM rests on its typical-only view, so those paths
are estimates. The mutation check passed on both levels but names survivors
(readout 5, lane 2), which are listed in the README.

A second build of both partitions from synthesis (after a change to the top's
part of the shared load script) gave databases identical to these at the
routed stage, so the final stage was not redone. The layout pictures are
``vmac_lane_final.png`` and ``vmac_readout_final.png``.
