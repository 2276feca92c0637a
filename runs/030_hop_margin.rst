Run 030: the hold margin of scan hops
=====================================

With the chains stitched by clock gate (run 028), nearly every scan hop joins two flops of one clock
group. ``flow/hold.tcl`` now repairs those hops to 8 ps after every other endpoint has been repaired
to the flow's 10 ps, with the hops set aside by a hold false path during the first pass. Hops between
two groups, the first hop of each chain and every endpoint of the top keep 10 ps (Design review,
R33 and R34).

The margin comes from the loss between global route and extraction (``make hop-loss-vmac_lane``).
On the lane of release 1.0 the hops that ended within 15 ps of the margin at global route lost 3.28 ps
at the 1% tail and 7.16 ps at worst (run 026); run 022 gave 4 to 5 ps at the 1% tail over all hops.
8 ps stays above both. On the lane of run 027 (commit f4ed3e7)::

    SI pins 4710: loss from global route to extraction mean 0.24 ps, 1% tail 4.93 ps, worst 24.35 ps
    near-margin hops (505 within 15 ps at global route): 1% tail 3.06 ps, worst 4.03 ps

Each hold pass of the partitions, tree stage and global route, in run 027::

    vmac_lane      scan hops within a clock group: 4684 of 4710 SI pins
                   [INFO RSZ-0032] Inserted 176 hold buffers.       (tree, 10 ps)
                   [INFO RSZ-0032] Inserted 80 hold buffers.        (tree, hops at 8 ps)
                   [INFO RSZ-0032] Inserted 2 hold buffers.         (global route, 10 ps)
                   [INFO RSZ-0032] Inserted 34 hold buffers.        (global route, hops at 8 ps)
    vmac_readout   scan hops within a clock group: 3700 of 3702 SI pins
                   [INFO RSZ-0032] Inserted 417 hold buffers.
                   [INFO RSZ-0032] Inserted 62 hold buffers.
                   [INFO RSZ-0032] Inserted 3 hold buffers.
                   [INFO RSZ-0032] Inserted 16 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, 1.0
     - lane, 1.1
     - readout, 1.0
     - readout, 1.1
   * - cells on scan hops
     - 2,278
     - 129
     - 154
     - 78
   * - worst SI hold slack at FF, flow's extraction
     - +6.59 ps
     - +5.79 ps
     - not measured
     - not measured
   * - partition hold at FF, flow's extraction
     - +6.6 ps
     - +5.8 ps
     - +5.6 ps
     - +5.2 ps

In the lane the scan order did most of the work: of the 129 cells left on hops, 15 sit on the 24
hops between gates, at 10 ps, and 114 on hops between two leaves of one gate. The readout has no gate,
so there the margin alone took its hop cells from 154 to 78.

Not checked
-----------

- The loss was measured on the lane only. The readout's hops were not measured, and its sign-off
  hold is the check.
- The top keeps 10 ps, so its hop cells were not measured against a lower margin.
