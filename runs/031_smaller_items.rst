Run 031: the partitions' trees without dummy loads, and port buffers behind hold cells
====================================================================================

Two smaller sources of cells that run 022 named, judged on the partitions of run 027 (commit f4ed3e7)
against release 1.0 (run 025).

Dummy loads
-----------

The tree builder adds dummy loads to balance its leaves. Run 022 found 148 in each lane and 15 in the
readout, and measured on a scratch lane that without them the port registers moved 1.4 ps further from
the mean and setup at global route fell by 1 ps. ``flow/cts.tcl`` now builds the partitions' trees with
``-dont_use_dummy_load``; the top's tree is unchanged (33 dummy loads).

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 1.0
     - lane, 1.1
     - readout, 1.0
     - readout, 1.1
   * - clock tree cells
     - 591 (148 dummy loads)
     - 420 (none)
     - 226 (15 dummy loads)
     - 212 (none)
   * - flops' mean insertion at SS / FF
     - 203.7 / 125.7 ps
     - 202.4 / 125.0 ps
     - 198.7 / 122.0 ps
     - 197.1 / 121.0 ps
   * - port registers from the mean at SS, min and max (limit 50.9 ps)
     - -17.0, +14.1 ps
     - -18.1, +15.0 ps
     - -2.1, +9.2 ps
     - -3.4, +8.2 ps
   * - port registers from the mean at FF, min and max
     - -13.2, +15.9 ps
     - -13.1, +16.3 ps
     - -1.6, +8.5 ps
     - -3.0, +6.7 ps

The lane's tree lost 171 cells and the readout's 14 (``make cell-breakdown``; the tree's other cells
moved with the new scan order too). The port registers stay within 19 ps of the mean against the
limit of 50.9 ps, and the lane's setup at SS after extraction is +22.7 ps against +19.2 ps in the
flow's own report. The gain of the scan order and of the trees is not separable in run 027, which
changed both.

Port buffer behind a hold cell
------------------------------

Where an input port needs hold delay, the flow puts a delay cell between the port and its input
buffer, so that the delay cell already serves as the port's buffer. Counted on the final databases
of run 027, by tracing each hold cell back to its source:

.. list-table::
   :header-rows: 1

   * - level
     - input ports whose only load is a delay cell
     - of them
   * - ``vmac_lane``
     - 110
     - ``smp_data`` 32, ``cof_data`` 32, ``bc_*`` 41, others 5
   * - ``vmac_readout``
     - 420
     - ``lane1_*`` and ``lane2_*`` 402, ``lane3_data`` 3, ``tag_*`` 11, others 4
   * - ``vmac``
     - 173
     - ``smp_data`` 83, ``cmd_data`` 35, ``reg_wdata`` 32, ``reg_addr`` 10, others 13

That is 1,033 input buffers on the strip (4 x 110 + 420 + 173). Run 022 found that taking them out of
the readout at a 0 ps budget brought 567 hold cells back for 819 buffers.

Trial on the readout
~~~~~~~~~~~~~~~~~~~~

First timed on the readout's tree-stage database in memory, by a scratch script that moved each
buffer's loads to the delay cell's output and timed hold at FF on placement estimates before and after:
417 buffers behind delay cells, a mean loss of 12.1 ps of hold through them, and 38 of their ports below
the 10 ps margin against 12 before. The tree stage (``flow/cts.tcl``)
then takes the buffers out after its hold repair (``remove_port_buffers_behind_hold`` in
``flow/hold.tcl``) and repairs hold again. The readout built so from run 027's placement at commit
00f1d61, in a build of its own::

    [INFO RSZ-0032] Inserted 417 hold buffers.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    port buffers behind hold cells: 417 taken out
    scan hops within a clock group: 3700 of 3702 SI pins
    [INFO RSZ-0032] Inserted 13 hold buffers.

``signoff run signoff/vmac_readout.toml --only timing`` on its final database passed every item of the
timing group, with the delay cells as the ports' buffers (``electrical`` 13 of 13)::

    figures: period_ns=1.0172 setup_slack_ns=0.045164 hold_slack_ns=0.004805 timed_endpoints=15140 ...

.. list-table::
   :header-rows: 1

   * - readout
     - run 027
     - trial
   * - input port buffers
     - 819
     - 402
   * - hold cells (``hold``)
     - 498
     - 510
   * - placed cells
     - 20,494
     - 20,089
   * - setup SS / hold FF, sign-off (ps)
     - +57.8 / +5.2
     - +45.2 / +4.8

The readout's setup fell by 12.6 ps, since a delay cell now drives each bus register without a buffer;
it stays above the lane's. The change was taken, in the partitions' tree stage and in the top's
(``flow/top_cts.tcl``).

The first try of run 035 (commit 5f05e47) took out 110 buffers in the lane (27 delay cells came back)
and 165 in the top. Its final lane missed hold at FF in the flow's own report::

    u_accum.addend_real[22]/SI (SDFHx1_ASAP7_75t_L)  144.82  142.36   -2.46 (VIOLATED)

    scan_in[0] (in)                     115.1
    hold3440/Y (BUFx2_ASAP7_75t_L)      135.2     20.1
    u_accum.addend_real[22]/SI          142.4      7.2   slew 41.0 ps

The delay cell at ``scan_in[0]`` was left to drive the buffer's 85 um wire to the first flop of the
chain; global route's ``repair_design`` resized it from HB4xp67 to BUFx2, and the path lost 12.5 ps
from global route's estimate to extraction. On the tree-stage databases, of the ports whose only load
is a delay cell, the loads behind 17 of the lane's 110, 7 of the readout's 417 and 41 of the top's 168
lay more than 10 um from the delay cell (the longest: lane 85 um, readout 31 um, top 120 um). A buffer now goes only where its loads lie within
10 um of the delay cell (``port_buffer_reach`` in ``flow/hold.tcl``); on the lane's tree-stage database
93 of the 110 go. The try was stopped, and run 035 built every level again with the rule:

.. list-table::
   :header-rows: 1

   * - level, run 035
     - buffers taken out
     - kept (loads beyond 10 um)
     - delay cells back
     - placed cells, run 027
     - placed cells, run 035
   * - ``vmac_lane``
     - 92
     - 18
     - 27
     - 25,966
     - 25,900
   * - ``vmac_readout``
     - 416
     - 1
     - 13
     - 20,494
     - 20,090
   * - ``vmac``
     - 207
     - 42
     - 4
     - not kept
     - 8,355

The lane's setup at sign-off fell from +22.7 ps (run 027) to +9.6 ps and the readout's from +57.8 to
+44.6 ps. In the flow's final reports the lane's worst path is the output ``rd_data[193]`` (an INVx2
driving 27.5 fF to a placement buffer) and the readout's ``tag_valid_q/D``; neither was traced further. Power at TT: lane 32.58 to 32.56 mW, readout 16.52 to
16.51 mW. Run 035's lane then failed ``clocks`` (63.13 ps of clock-pin slew on one leaf at TT against
60 ps) and its readout ``electrical`` (0.334 ns at FF against 0.32 ns on one net), both marginal misses
of the changed detailed routes, and flat timing lost hold in shift mode at a lane stream register
(-2.47 ps, against +0.36 ps in run 027); ``signoff/pending`` lists each.

Not checked
-----------

- Neither item was built alone in the closing run; the trees' figures come from run 027, which also
  changed the scan order, the hop margin and the readout's budgets, and the port buffers' from run 035
  against run 027.
- A delay cell that global route's hold repair puts in front of a port buffer stays; run 035 counts
  them.
