Run 036: causes of run 035's misses, and the fixes that run 037 carries
======================================================================

Run 035's closing run missed four things: one lane clock leaf at TT, one readout net at FF, flat hold
at FF in shift mode, and the strip's cell target. Each cause was traced on run 035's databases
(commit a03ad41, ``build/`` of that run) with short OpenROAD sessions, and fixed in commits dbefb3a and
19afdf6. The first try of the next closing run (run 037) found a fault in the first of them, fixed in
c514538 (last section).

Hold arcs of the partitions' timing views
-----------------------------------------

Flat timing failed hold at ``u_lane2/smp_slice[8]/D`` by 2.47 ps, where the top's sign-off, reading
the lane's fast view, gave the same path +9.1 ps. Run 035's record put this down to the lane's port
buffer; that was wrong. The lane alone, at FF with its own SDC and extraction, times the path as::

    clkbuf_leaf_43_clk_regs/Y (BUFx8)        52.15   147.69
    smp_slice[8]/CLK                                  148.14
    hold3299/Y, hold3300/Y (HB4xp67)          29.58 + 32.90
    library hold time                                  -4.87

With the SDC's derates (late 1.05 on the capture clock, early 0.95 on the data), the pin's hold
constraint from the lane's clock pin is 148.14 - 4.87 - 62.65 = 80.62 ps. The fast view's hold arc
for ``smp_data[8]`` is 70.28 ps, which is what the same path gives without the derates:
148.14 / 1.05 - 4.87 - 62.65 / 0.95 = 70.27 ps. ``write_timing_model`` leaves the derates out, so every
hold arc of a partition input is short by the derates' share of its clock and delay, here 10.3 ps, and
the top's own timing (its flow and its sign-off) is optimistic by that much at the partitions' inputs.
Flat timing, which reads every level's netlist and extraction, has the derates.

Fix (commit dbefb3a): the flow's top stages keep 10 ps more hold at the stream pins (``smp_*``,
``cof_*``), the only crossing that flat timing found within 3 ps of its limit in run 035 (the next
crossings were the feedthrough at +96.5 ps and the broadcast at +33.1 ps). ``flow/load.tcl`` sets
``SDC_VIEW_HOLD_ALLOWANCE`` for the top, and ``flow/sdc/vmac.sdc`` then lowers those pins' minimum
input delay by it; sign-off and flat timing read the SDC without it. In run 035's top, 46 of the
382 stream endpoints were below 16 ps and 90 below 20 ps on the view.

The lane's clock leaf at TT
---------------------------

The four pins over 60 ps hang on ``clknet_4_0_0_u_accum.g_context[2].gated_clk``. On run 035's
extraction (the flow's and sign-off's give the same slews on these nets), the tree's leaves of the
context gates in that corner of the lane are all slow, and their drivers are not:

.. list-table::
   :header-rows: 1

   * - leaf (``clknet_4_0_0_u_accum.g_context[N].gated_clk``)
     - driver output slew at TT
     - worst flop at TT
     - worst flop at SS
   * - N = 2
     - 25.2 ps
     - 63.1 ps
     - 68.6 ps
   * - N = 0
     - 24.8 ps
     - 56.3 ps
     - 61.7 ps
   * - N = 5
     - 23.2 ps
     - 56.6 ps
     - 61.7 ps

The slew grows along the wire, so a larger driver would not mend it. The tree builder sized these
leaves on its M5 estimate, which gave the same leaf 26.4 ps at the flops after a split (below).

The readout's net at FF
-----------------------

``net451`` (a BUFx10 from placement's repair, 92 loads on 99 um) reads 0.319 ns at SS and 0.334 ns at
FF on the extracted wires, against 0.32 ns. The global route's repair keeps a tenth of the limit back
on its estimate, which the detailed route exceeded.

Electrical rounds on the routed partitions
------------------------------------------

Fix (commit dbefb3a): after detailed routing, ``flow/route.tcl`` runs rounds from ``flow/electrical.tcl``
in the same session: extraction, a split of each clock leaf whose flops see more than 56 ps at SS
(about 51.5 ps at TT, by the ratio of 1.09 on the leaves above) by a copy of its driver on the same
parent net, which takes the half of the flops away from the driver, then ``repair_design`` at an 8%
margin and setup and hold repair at 5 ps, and a route of the nets that changed. The rounds stop when
one changes nothing, after four at most.

Tried on run 035's databases: the leaf search found the three leaves above and no other; after the
split the six leaves read 18.8 to 27.5 ps on the placement estimate. One round on run 035's routed
readout found one slew miss and one hold endpoint, and added a cell for each. That trial ran in a new
session, where the detailed router routed the whole readout again; in the flow the rounds follow the
detailed route in its session, and the router works only on the nets that changed, as in the top's
rounds.

In the first try of run 037 (commit 19afdf6), from ``5_2_route.log`` of each partition:

.. list-table::
   :header-rows: 1

   * - partition
     - round 1
     - round 2
   * - ``vmac_lane``
     - three leaves split (flops up to 59.1, 61.8 and 57.4 ps at SS; ``g_context[5]``, ``[0]`` and
       ``[8]``), 8 cells added or resized, 19 nets routed again
     - nothing to change
   * - ``vmac_readout``
     - no leaf over the limit, 2 cells added or resized, 4 nets routed again
     - nothing to change

On the lane's final extraction the worst clock-pin slew at TT is 48.5 ps
(``clknet_4_0_0_u_accum.g_context[2].gated_clk``, which this route left under the split limit).

Feedthrough buffers
-------------------

Run 034 counted 207 buffers kept from synthesis in each lane. 201 of them sit on the feedthrough bus,
each between ``ft_in_*`` and the wire buffer of placement's repair, which drives the output buffer
of ``ft_out_*``: three stages in a row. The other six drive constant status bits.

Fix (commit 19afdf6): ``flow/place.tcl`` takes them out after ``buffer_ports``. Tried on run 035's
lane after scan stitching: 201 removed, then ``repair_design`` and setup repair added nothing;
``ft_out_data[0]`` kept 116.2 ps of setup at placement against the feedthrough's 30% of the period.

Extraction inside the routing session
-------------------------------------

That first try's lane failed sign-off's ``routing`` (5 of 19 items: corner spacing, end-of-line and
keep-out misses on M2 to M6, 2,708 on M3 alone) and ``drc`` (7,814 V1 enclosure misses and 964
corner spacings on M3, among others), and its ``clocks`` failed only on the two pending rows that no
longer had a miss under them. The rounds had extracted the routed lane in the routing session, and the
last round, which changed nothing, wrote the database as the extraction left it. The same happens to
run 035's clean lane: DRT's own checker (``drt::check_drc`` on the whole die) finds 169 markers on its
``5_2_route.odb`` as written (the layout that passed sign-off), and more than 10,000 of each of seven
kinds (shorts, minimum area, rectangle-only, spacing) once ``extract_parasitics`` has run in the same
session and the database has been written. ``flow/final.tcl`` already wrote its database before
extraction for this reason. The top's rounds extract the same way; in run 035 each of its six rounds
still changed a cell, so its last step was a detailed route.

Fix (commit c514538): the rounds of both the partitions and the top write a copy of the database and
extract it in an OpenROAD session of their own (``flow/extract.tcl``), then read its SPEF. Tried on
run 035's ``5_2_route.odb`` of the lane: the SPEF read back gave the same three leaves and the same
worst slacks (+24.74 ps setup, +6.00 ps hold), and the database written afterwards shows the same
169 markers as before.
