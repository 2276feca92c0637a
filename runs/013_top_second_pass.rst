Run 013: the top with kept corridor copies and leaf splits
==========================================================

Commit b474eb9. The top was built again from its synthesis with
``make final-vmac`` (the partitions' views held as they were, with ``-o``) and
judged by ``signoff run`` into its own folder. The changes answer run 011's
misses: synthesis keeps the lanes' corridor register copies (1,394 to 1,512
flops), the ECO splits clock leaf nets longer than 30 um (17 new leaves),
repairs slew with 20% margins and joins the 74 supply pins of the dont_touch
trunk and root buffers by hand.

.. list-table::
   :header-rows: 1

   * - check
     - run 011 (0a44f8f)
     - run 013 (b474eb9)
   * - structure
     - 51 unread inputs not listed
     - pass
   * - grid, ir
     - 74 supply pins on no net, IR not run
     - grid pass; IR 2.98% (VDD) and 2.76% (VSS) against 2.0%
   * - rtl
     - 120 RTL registers without partner, 67 next states differ
     - 82 next states differ, 4 lane inputs (``bc_mac_valid``) differ
   * - slack, setup at SS
     - +16.2 ps
     - -76.6 ps on 5 command-port paths
   * - slack, hold at FF
     - +6.5 ps
     - -15.7 ps on 73 result outputs, -10.6 ps on 2 hub registers
   * - electrical
     - 37 pins over 0.32 ns
     - 1 pin over (0.3575 ns)
   * - clocks
     - clock-pin slew 102.5 ps at TT, 2 port registers off the mean
     - 40 of 54 port registers off the mean (worst 86.9 ps)
   * - drc
     - 14,028 V6 spacing markers
     - 12,840 V6 spacing markers

The global route already showed the loss: hold at FF was -45.3 ps on four
command registers and setup -4.3 ps, against +10.1 and +20.6 ps in run 011.
The leaf splits were made before the repairs, with no parasitics on the new
leaf nets, and the repairs then worked on wrong clock arrivals. The next pass
should split the leaves in the tree stage, where the tree is balanced and the
wires are estimated, and keep the ECO to the balance and to repairs on
extracted wires.

The drop is over the mesh above ``u_lane2``, about 500 um from the west end,
with the supply fed at every M9 pin. It is the first IR figure of the top, and
with the lane's 0.34% it sums to 3.32% against the 2.5% limit.
