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

That is 1,033 input buffers on the strip (4 x 110 + 420 + 173) that could give way to the delay cell
behind them. Run 022 found that taking them out of the readout at a 0 ps budget brought 567 hold cells
back for 819 buffers. The change was not tried in this release: it needs sign-off's electrical check
(a buffer or pad at each port that switches) to accept a delay cell as the port's buffer, which no
run has shown, and a rebuild of every level.

Not checked
-----------

- Neither item was built alone; the trees' figures come from run 027, which also changed the scan
  order, the hop margin and the readout's budgets.
- The port buffers were counted, not removed.
