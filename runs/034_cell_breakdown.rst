Run 034: placed cells by kind, release 1.1 against run 022
=========================================================

``make cell-breakdown`` (``flow/cell_breakdown.py``) on the final databases of run 035 (commit a03ad41):
the base in ``build/``, and the ECO revision with ``CELL_DIR=build/eco/guard_overflow`` for the levels
that it changes. Run 022 counted the layouts of runs 010 and 013, before the 6:1 outline; release 1.0
(run 025) had 28,282 / 20,984 / 8,467 placed cells, 142,579 on the strip.

Base
----

.. list-table::
   :header-rows: 1

   * - kind
     - lane, run 022
     - lane, 1.1
     - readout, run 022
     - readout, 1.1
     - top, run 022
     - top, 1.1
     - strip, run 022
     - strip, 1.1
   * - logic from synthesis
     - 18,338
     - 18,338
     - 14,673
     - 14,673
     - 5,103
     - 5,218
     - 93,128
     - 93,243
   * - scan flops (SDFH)
     - 4,710
     - 4,710
     - 3,702
     - 3,702
     - 1,512
     - 1,514
     - 24,054
     - 24,056
   * - buffers kept from synthesis
     - 207
     - 207
     - 1
     - 1
     - 0
     - 0
     - 829
     - 829
   * - clock tree, gates and own stages
     - 585 (148 dummy loads)
     - 420 (none)
     - 226 (15 dummy loads)
     - 212 (none)
     - 178 (18 dummy loads)
     - 210 (32 dummy loads)
     - 2,744
     - 2,102
   * - global placement repair (``place``)
     - 1,356
     - 1,287
     - 350
     - 333
     - 576
     - 497
     - 6,350
     - 5,978
   * - repair_design (``load_slew``, ``wire``)
     - 197
     - 185
     - 144
     - 145
     - 376
     - 235
     - 1,308
     - 1,120
   * - hold repair (``hold``, ``sram_hold_``)
     - 2,555
     - 325
     - 952
     - 533
     - 503
     - 409
     - 11,675
     - 2,242
   * - port buffers (``input``, ``output``)
     - 519
     - 427 (21 inputs)
     - 905
     - 489 (403 inputs)
     - 478
     - 271 (148 inputs)
     - 3,459
     - 2,468
   * - ties
     - 1
     - 1
     - 2
     - 2
     - 1
     - 1
     - 7
     - 7
   * - placed cells
     - 28,468
     - 25,900
     - 20,955
     - 20,090
     - 8,727
     - 8,355
     - 143,554
     - 132,045

The strip's placed cells fell from 142,579 (release 1.0) to 132,045, 45 cells over the recovery target
of 132,000. Against run 022's 143,554, hold cells fell by 9,433, port buffers by 991, the clock trees'
cells by 642, the placement repair's by 372 and repair_design's by 188; the top's logic from synthesis
is 115 cells above that of run 013's layout, a difference whose cause was not traced. Synthesis gives 118,128 of the strip's
cells and the flow adds 13,917, against 25,543 in run 022.

Vt mix of the placed cells (the specification allows at most 32% SLVT):

.. list-table::
   :header-rows: 1

   * - level
     - LVT
     - SLVT
   * - ``vmac_lane``
     - 24,260 (93.7%)
     - 1,640 (6.3%)
   * - ``vmac_readout``
     - 19,254 (95.8%)
     - 836 (4.2%)
   * - ``vmac``
     - 7,812 (93.5%)
     - 543 (6.5%)

Scan hops by kind
-----------------

Each SI pin traced back through buffers and delay cells to the flop before it; a hop is "same leaf"
when both flops hang on one clock leaf net, "same gate" when their leaves come from one clock gate (or
both from the ungated tree), and "other gate" otherwise. Release 1.0 is the lane of run 025, counted
in run 028; its readout and top were not counted by kind.

.. list-table::
   :header-rows: 1

   * - level
     - hops same leaf / same gate / other gate
     - cells on them
   * - ``vmac_lane``, release 1.0
     - 1,183 / 872 / 2,653
     - 0 / 142 / 2,136
   * - ``vmac_lane``, 1.1
     - 2,824 / 1,860 / 24
     - 0 / 115 / 16
   * - ``vmac_readout``, 1.1
     - 1,837 / 1,863 / 0
     - 0 / 78 / 0
   * - ``vmac``, 1.1
     - 1,033 / 479 / 0
     - 0 / 94 / 0

The readout has no clock gate and the top's chains are ungated, so all their hops stay within one
group; run 022 counted 116 hop cells in the readout and 249 in the top.

ECO revision
------------

.. list-table::
   :header-rows: 1

   * - level
     - placed cells, release 1.0 (run 025)
     - placed cells, 1.1 (run 035)
     - SLVT
     - scan hops same leaf / same gate / other gate, cells on them
   * - ``vmac`` after blanked samples
     - 8,514
     - 8,404
     - 6.5%
     - 1,036 / 485 / 0; 1 / 97 / 0
   * - ``vmac_lane`` after guard overflow
     - 28,310
     - 25,927
     - 6.3%
     - 2,830 / 1,862 / 24; 0 / 115 / 16
   * - ``vmac`` after guard overflow
     - 8,582
     - 8,476
     - 6.4%
     - 1,043 / 494 / 0; 3 / 103 / 0
   * - strip of the ECO revision (readout of the base)
     - 142,806
     - 132,274
     -
     -

No hop of the ECO revision crosses a clock gate that the base's did not; the top's same-leaf hops carry
1 cell after blanked samples and 3 after guard overflow, against none in the base, and where those
cells came from was not traced.
