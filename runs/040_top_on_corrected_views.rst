Run 040: the top on the corrected views, and the inputs of the closing run
=========================================================================

Run 040 built release 1.2's top and ECO revision from commit 956e3a0 in a clean clone whose ``build/``
began as a copy of run 037's. The partitions and the ECO revision's lane were taken from that copy:
their stage inputs differ from run 037's only in ``flow/load.tcl`` (lines that apply to the top), and
their stamps were written again by hand (``make -t`` after ``flow/stage_hash.py``) so that they did not
rebuild; their databases are byte-equal to run 037's. Every stage from the partitions' views on ran
as committed: the views of every corner and mode, the top from its floorplan, the two ECOs on the new
top, then flat timing, the correlation and the top's sign-off. The ECO reports gave the ``[frozen]``
except lists that the closing run checks. This is not the closing run: that one starts from an empty
``build/``.

Three tries came before it, each stopped on a cause found in it:

- At commit a25097c the top's constraints picked the partition instances by a filter that matched
  nothing, so the top's 5% fell on views that carry it (Design review, R39). Stopped at the top's
  routing.
- At commit 7873705, with the filter fixed and the views' inputs carrying ``max_transition``, the top
  closed (the first trial below), and sign-off failed ``electrical`` on 402 partition pins: the far
  lanes' unused feedthrough inputs hung on one tie net, 59.75 ns of slew at SS. A tie cell for each pin
  then overflowed global routing in the channels (14,666 overflows, commit 59316a7), so commit 816160b
  gives each run of up to 16 tied pins of one instance a tie cell at their middle: 28 tie cells.
- The correlation of the first trial's top model missed by up to 4.08 ps, with the clock late in the
  wrapper: 65 um of wire lay between the ``clk`` pin and the trunk's first stage, which a lumped pin
  capacitance can't show to the driver outside (run 039). Commit 956e3a0 puts the trunk's first stage
  at the pin.

The top
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 037 (1.1)
     - first trial (7873705)
     - run 040
   * - top placed cells
     - 8,371
     - 8,474
     - 8,494
   * - hold cells (``repair_timing -hold``)
     - 533
     - 486
     - 490
   * - repair cells after global placement (``place``, ``wire``, ``load_slew``)
     - 703
     - 852
     - 841
   * - tie cells
     - 1
     - 1
     - 28
   * - strip placed cells
     - 131,279
     - 131,382
     - 131,402
   * - flow's slack after routing, setup SS / hold FF (ps)
     - +54.7 / +9.9
     - +38.0 / +9.3
     - +33.2 / +7.1

The top's hold repair now works to the views as they are, without the 10 ps allowance at the stream
pins, and needs 43 fewer hold cells than run 037 with it. The views' ``max_transition`` at the partition
pins costs 138 repair buffers at the top (nets to the lanes' reset, scan and feedthrough pins that had
reached 447 ps at SS), and the split ties 27 cells.

Flat timing
-----------

``make flat-timing FLAT_STAGE=6_final``, every level's final netlist and extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - judged check
     - worst (ps)
     - the other check (ps)
     - worst crossing (ps)
   * - func, SS
     - setup
     - +25.14
     - hold +10.73
     - +49.36, scan into and out of partitions
   * - func, TT
     - hold
     - +12.96
     - setup +166.29
     - +17.38, lane status to relays
   * - func, FF
     - hold
     - +5.58
     - setup +237.51
     - +6.77, lane status to relays
   * - shift, SS
     - setup
     - +446.48
     - hold +7.81
     - 
   * - shift, TT
     - hold
     - +12.96
     - setup +609.03
     - +17.38, lane status to relays
   * - shift, FF
     - hold
     - +5.58
     - setup +699.93
     - +6.77, lane status to relays

The worst hold at FF (+5.58 ps) lies inside a lane, as in run 037.

The ECO revision (``make eco`` on the new top, 21 min; the lane's ECO taken from run 037 as above):
flat timing passes at every corner in both modes, setup +19.47 ps at SS, hold +5.58 / +5.58 ps at FF
and +12.96 ps at TT (func / shift). ``make eco-frozen`` rewrote the two tops' except lists (commit
5821533, the lane's did not change), and sign-off's ``frozen`` and ``size`` then passed on all three
ECO configurations (``--only frozen,size``). The ECO stage reports 42 cells, 6 delay cells and 1 port
buffer added on the blanked-samples top, 64 cells and 16 delay cells on the guard-overflow top (21 start
cells removed), nothing moved; the tops hold 8,542 and 8,617 placed cells, and the ECO revision's strip
131,633.

The top's sign-off
------------------

``signoff run signoff/vmac.toml`` on run 040's base (commit 956e3a0, no ``--record``): SIGNOFF FAIL,
28 passed, failed ``electrical`` and ``record``. Setup +34.2 ps at SS, hold +7.1 ps at FF (+13.1 at SS,
+16.1 at TT), clock-pin slew 37.4 ps, port skew 27.3 ps, IR 0.92%, power at TT on ``workload`` 150.83 mW
(run 037: 150.82 mW). ``record`` fails only because the figures differ from run 037's row, which the
closing run records again. ``electrical`` fails on 402 partition pins, all on tie nets (worst
``u_lane3/ft_in_data[40]``, 5.05 ns against 0.215 ns at SS): a tie cell is an open-source driver with no
arc in the kit's Liberty, and the timer gives its net a slew that grows with the load. Tried on the
first trial's placement with estimated wires: one tie net of 402 pins gave 59.75 ns, a tie for each run
of 16 pins 5.05 ns, a buffer behind each such tie 0.8 ns at its output, and a tie for each pin overflowed
global routing. The row in ``signoff/pending`` starts with 'tool:'; flat timing's new slew check stands in
and finds no pin over its limit off a tie net (110 pins on tie nets at SS). That check was seen to fail
with a 40 ps limit laid on every pin (279,536 pins over).

Partition crossings, the top's sign-off reading (the partitions' sign-off views with the corner's
conversion) against flat timing, func mode, slack in ps:

.. list-table::
   :header-rows: 1

   * - crossing
     - SS setup, view / flat
     - SS hold, view / flat
     - FF setup, view / flat
     - FF hold, view / flat
   * - feedthrough, far lane to readout
     - 508.52 / 511.21
     - 127.73 / 148.83
     - 683.76 / 709.18
     - 69.89 / 90.37
   * - broadcast, corridor to lanes
     - 620.00 / 620.03
     - 108.01 / 105.76
     - 803.72 / 803.91
     - 35.79 / 34.45
   * - lane buses, near lanes to readout
     - 588.83 / 589.27
     - 90.26 / 108.40
     - 740.66 / 763.61
     - 50.07 / 50.16
   * - stream pins to lanes
     - 209.01 / 209.16
     - 83.34 / 79.04
     - 407.88 / 407.58
     - 40.36 / 38.51
   * - tags to readout
     - 615.10 / 615.10
     - 173.23 / 170.67
     - 799.93 / 799.17
     - 82.10 / 81.15
   * - lane status to relays
     - 573.02 / 573.79
     - 13.07 / 31.36
     - 734.36 / 748.76
     - 7.13 / 6.77
   * - status clears to lanes
     - 483.87 / 483.69
     - 198.37 / 196.25
     - 688.84 / 688.60
     - 95.48 / 94.56
   * - readout credit and level
     - 330.84 / 332.92
     - 77.46 / 95.29
     - 554.46 / 573.45
     - 50.22 / 50.23
   * - result stream
     - 267.99 / 268.19
     - 52.53 / 70.97
     - 393.18 / 393.39
     - 21.06 / 20.86
   * - resets into partitions
     - 373.36 / 373.17
     - 258.75 / 254.10
     - 613.55 / 613.16
     - 127.33 / 125.65
   * - scan into and out of partitions
     - 6.90 / 6.56
     - 158.62 / 167.66
     - 257.34 / 278.87
     - 87.05 / 86.46

Where a partition's output launches (feedthrough, lane buses, status, credit, result stream), the
sign-off view at SS times hold with 0.80 of its late delay and at FF setup with 1.25 of its early
delay, so it reads 14 to 25 ps below flat timing there, on the safe side. At partition inputs the view
reads up to 4.65 ps above flat timing in hold at SS (resets, stream pins 4.30 ps): 7.2 ps of that is
the port budget's reference, which with the partitions as views is the mean of the top's registers
only (Design review, R43); at FF every crossing lies within 1.9 ps. The flow's hold repair at the top
works on the same views at FF, where they agree with flat timing.

The ECO revision's correlation (``make correlate-eco``, 28 min) passes too: worst optimism top 1.27 /
1.39 ps (setup / hold), lane 0.65 / 1.12 ps, readout 0.60 / 0.99 ps; worst pessimism top 15.10 / 15.45 ps
(``scan_in[2]``), lane 18.20 / 33.62 ps (feedthrough), readout 0.76 / 4.98 ps.

The two ECO tops' sign-off (``signoff run``, no ``--record``, with the pending row): SIGNOFF OPEN on
both, 30 passed, open only ``electrical`` on the same tie nets. Blanked samples: setup +34.2 ps, hold
+7.1 ps, 8,542 cells, 150.85 mW; guard overflow: +32.7 / +7.4 ps, 8,617 cells, 150.98 mW; IR 0.92% on both.

Open after this run: the closing run from an empty ``build/``; the partitions' and the lane ECO's
sign-off on rebuilt databases; ``make handoff`` of both revisions.
