Run 028: scan chains stitched by clock gate
===========================================

Release 1.0 stitched each partition's chains by location alone. The lane's 12 context gates each clock
200 flops spread over the whole lane, and the ungated tree 2,310, so 2,653 of its 4,708 hops ran from
one gate's branch to another's and 2,136 of them took a hold cell. ``flow/scan_stitch.py`` now keeps
each chain's region (an equal share of the flops from west to east) and runs through the ungated tree
first and then one gate after another, each group snaking over the region in columns sized to its
density (Clevedon-VMAC design plan, Clocks, resets and scan). Scan hops within a clock group are then
repaired to 8 ps and every other endpoint to 10 ps (run 026).

The figures below are the lane of run 027 (``make signoff`` from a clean checkout at commit f4ed3e7)
against the lane of release 1.0 (run 025). Both start from the same global placement, since nothing
before the stitch changed. The stitch's own lines::

    chain 0: 1370 flops on the ungated tree, columns of 6.0 um
    chain 0: 79 flops on u_accum.g_context\[0\].u_gate, columns of 14.3 um
    ...
    chain 1: 119 flops on u_accum.g_context\[9\].u_gate, columns of 11.5 um
    hops: 4684 within a clock group, 24 across groups; flop to flop 23355 um

Hold repair, tree stage and global route (``flow/cts.tcl``, ``flow/global_route.tcl``)::

    release 1.0    [INFO RSZ-0032] Inserted 2337 hold buffers.      (tree)
                   [INFO RSZ-0032] Inserted 103 hold buffers.       (global route)
    run 027        scan hops within a clock group: 4684 of 4710 SI pins
                   [INFO RSZ-0032] Inserted 176 hold buffers.       (tree, 10 ps, hops set aside)
                   [INFO RSZ-0032] Inserted 80 hold buffers.        (tree, hops at 8 ps)
                   [INFO RSZ-0032] Inserted 2 hold buffers.         (global route, 10 ps)
                   [INFO RSZ-0032] Inserted 34 hold buffers.        (global route, hops at 8 ps)

The lane at global route
------------------------

.. list-table::
   :header-rows: 1

   * - lane
     - release 1.0 (run 025)
     - by clock gate (run 027)
   * - hops same leaf / same gate, other leaf / other gate
     - 1,183 / 872 / 2,653
     - 2,824 / 1,860 / 24
   * - cells on scan hops
     - 2,278 (0 / 142 / 2,136)
     - 129 (0 / 114 / 15)
   * - hold cells, all
     - 2,444
     - 297
   * - clock tree cells (no dummy loads in run 027)
     - 591
     - 420
   * - placed cells
     - 28,282
     - 25,966
   * - scan wire, flop to flop at placement
     - 10,469 um
     - 23,355 um
   * - global route wire length
     - 258,082 um
     - 267,468 um
   * - global route overflow
     - 0
     - 0
   * - setup at SS / hold at FF, global route
     - +11.4 / +10.0 ps
     - +12.7 / +8.0 ps
   * - setup at SS / hold at FF, final extraction (flow)
     - +19.2 / +6.6 ps
     - +22.7 / +5.8 ps

The order costs 12.9 mm of scan wire between flops, 3.6% more wire at global route, and no overflow.
The congestion maps of the lane at global route (``make congestion-picture-vmac_lane``, red the most
crowded) show the same hot area above the spill SRAM in both, slightly warmer in run 027:
``runs/vmac_lane_grt_congestion_1_0.png`` and ``runs/vmac_lane_grt_congestion_1_1.png``.

The readout has no clock gate, so its order is unchanged (3,700 hops, 7,772 um); its hop cells fell
from 154 to 78 with the 8 ps hop margin.

Loss from global route to extraction
------------------------------------

``make hop-loss-vmac_lane`` on run 027's lane::

    SI pins 4710: loss from global route to extraction mean 0.24 ps, 1% tail 4.93 ps, worst 24.35 ps
    worst SI hold slack: 3.66 ps at global route, 5.79 ps extracted

Among the 505 hops within 15 ps of the margin at global route the loss was 3.06 ps at the 1% tail and
4.03 ps at worst, under the 8 ps margin. The worst SI pin of the final lane has +5.79 ps::

    u_ingest.g_stream[0].delay[76]/SI (SDFHx1_ASAP7_75t_L)  152.77  158.56    5.79 (MET)

Not checked
-----------

- The global route of the hop-loss target is the stage's route run again from its database; its
  worst SI slack (3.66 ps) is below the 8 ps that the stage's own repair reached, so the two routes
  differ in detail.
- The top's chains are unchanged (ungated, by location), and its hops keep 10 ps.
