Run 026: launch times, top derates and scan hop loss on release 1.0, and the first tries of the recovery
=====================================================================================================

We timed the final layouts of release 1.0 (run 025, this checkout's ``build/``) to find the figures
that the recovery's budgets and margins rest on, and started the recovered flow twice from an empty
``build/``. Both tries were stopped once their partitions had shown what was wrong, and neither
reached sign-off.

Lane outputs at FF
------------------

The lane alone, with its extraction and the early derate of its own constraints, at FF. The lane's
mean clock arrival at its flops is 123.5 ps (``mean_clock_arrival clk ff``). The view that the top
reads gives ``rd_valid`` 170.7 ps, because the view carries one clock-to-output, taken from the late
analysis::

    rd_valid_reg/CLK (SDFHx1_ASAP7_75t_L)     106.2 ^
    rd_valid_reg/QN (SDFHx1_ASAP7_75t_L)      138.3 v
    output3069/Y (BUFx2_ASAP7_75t_L)          153.5 ^
    rd_valid (out)                            153.5   data arrival time
    rd_data[140] (output)                     156.9   earliest of the rd_data bits

The feedthrough of a near lane takes at least 29.8 ps from ``ft_in_data`` to ``ft_out_data``
(``ft_in_data[174]``, two buffers).

Top clock branches
------------------

The top at FF, through the readout's lane-bus pins. The clock to a lane's pin and to the readout's
pin parts after ``clkbuf_trunk_u_readout_5`` (122.2 ps early, 139.1 ps late):

.. list-table::
   :header-rows: 1

   * - launch
     - unshared branch, early (ps)
     - readout's branch, late (ps)
     - derate cost (ps)
   * - ``u_lane1``
     - 103.4
     - 106.4
     - 10.5
   * - ``u_lane0``
     - 111.2
     - 106.4
     - 11.0

These give the minimum budgets of the readout's lane buses (Clevedon-VMAC design plan, Timing
budgets): 30.0 - 10.5 - 5 = 14.5 ps for the near lanes, taken as 14 ps, and 30.0 + 29.8 - 11 - 5 =
43.8 ps for the far lanes, taken as 40 ps.

Scan hop loss
-------------

``make hop-loss-vmac_lane`` times every SI pin of the lane at global route (the route run again with
its stage's settings) and on the final extraction. On the lane of release 1.0 (chains by location,
10 ps margin)::

    SI pins 4710: loss from global route to extraction mean 0.67 ps, 1% tail 7.86 ps, worst 14.33 ps
    worst SI hold slack: 6.85 ps at global route, 6.59 ps extracted

The large losses are on hops with much slack to spare: the worst five ended between 17.9 and 33.9 ps.
Only hops that end near the margin matter:

.. list-table::
   :header-rows: 1

   * - hops with global-route slack below
     - hops
     - mean loss (ps)
     - 1% tail (ps)
     - worst (ps)
   * - 15 ps
     - 635
     - -0.67
     - 3.28
     - 7.16
   * - 20 ps
     - 1,495
     - 0.02
     - 4.79
     - 9.92
   * - all
     - 4,710
     - 0.67
     - 7.86
     - 14.33

The flow therefore repairs hops within one clock group to 8 ps, above the worst of the near-margin
hops, and keeps 10 ps on hops across groups and on each chain's first hop.

First tries
-----------

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - readout lane-bus budget
     - hold cells at the tree stage, readout
     - hold cells at the tree stage, lane
     - stopped at
   * - release 1.0
     - 1be6ec0
     - 0 ps
     - 949
     - 2,337
     -
   * - 1
     - 4c8836e
     - 30 ps, all buses
     - 638 (625 on the lane buses)
     - 230 (7 ps on every SI pin)
     - lane at global route
   * - 2
     - b9fcf6b
     - 40 ps, all buses
     - 60
     - not reached
     - readout at its views

At 30 ps the readout's port registers sat up to 23 ps after the reference register at the tree stage,
so the buses still missed the 10 ps repair margin by a few picoseconds and each took a whole delay
cell (35 ps)::

    30.0  168.3 v input external delay
    35.4  205.0 v hold2040/Y (HB4xp67_ASAP7_75t_L)
    12.9  218.0 v input799/Y (BUFx2_ASAP7_75t_L)
          218.1   data arrival time
     1.0  161.2 ^ lane1_q[17]/CLK (SDFHx1_ASAP7_75t_L)
          175.0   data required time

The 40 ps of the second try came from the view's clock-to-output, 45.0 ps after the lane's mean.
The review of the changed plan (Design review, R32) showed that figure to be the late one, and the
second try was stopped for the budgets above. Try 1's lane reached global route without overflow
(267,690 um of wire against 258,082 um in release 1.0).

Not checked
-----------

- The loss was measured on the lane of release 1.0, whose chains run by location. The same target
  on the recovered lane is in the scan order record (run 028).
- The readout's hold at 14 ps on the near buses rests on the top's tree keeping the lanes' flops no
  earlier than the readout's at FF beyond the 5 ps margin; flat timing at FF in both modes checks it.
