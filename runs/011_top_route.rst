Run 011: the top routed on the partitions' final views
=======================================================

Commits 1e4c9f6 to 84f4794. The top was built from its synthesis with
``make final-vmac``, now against the LEF and per-corner Liberty written from
the routed partitions of run 010, at eight threads. The top's outline is
727.056 x 98.176 um (the lanes are 147.744 um wide at 45%).

Clock tree and route
--------------------

The tree stage builds the register tree, the south-corridor trunk to the five
``clk`` pins, pads the west partitions' drivers to within half a stage of the
latest one, and puts root stages in front of the register tree until the top's
flops meet the partitions' flops (pin arrival plus the partition's own mean
flop latency from its final clock report). Global route had no overflow, and
detailed route ended with 0 markers after 13 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
   * - tree and repair (estimated wires)
     - -0.6 ps (1 endpoint)
     - +10.0 ps
   * - global route and repair
     - +20.6 ps
     - +10.1 ps
   * - first final stage (extracted)
     - -42.9 ps (``u_lane3/scan_in[1]``)
     - -65.9 ps, 117 endpoints

Extracted, the balance did not hold. The trunk came out faster and the register
tree slower than their estimates::

    ss: mean insertion delay at the flops 651.6 ps
    ss: u_lane3/clk clock 306.4 ps (-345.2 from the mean)
    g_status[1].g_relay.status_stage[1]/D (SDFHx1_ASAP7_75t_L)  559.82  493.95  -65.87 (VIOLATED)

The partitions' flops sat at 523.1 ps on average, so every path from a
partition into a top flop lost about 130 ps of hold, and the port budgets,
which count from the mean arrival at the port registers, moved 130 ps later.

ECO on the routed top
---------------------

``flow/top_eco.tcl`` (stage ``5_3_eco``) extracts the routed top, measures the
top's flops against the partitions' flops and takes root stages off the end of
the chain (5 of 7), reads the SDC again so that the port budgets follow, and
repairs setup and hold with the extracted parasitics (3 cells resized, 56 hold
buffers). The first attempt rerouted only the changed nets and stalled::

    Completing 100% with 287637 violations.

The stage now takes every signal wire off (9,819 nets) and routes them again on
the new guides, which ended at 0 markers in about 5 minutes.

.. list-table::
   :header-rows: 1

   * - figure (flow's final extraction)
     - before the ECO
     - after the ECO
   * - top flops, mean at SS
     - 651.6 ps
     - 511.6 ps
   * - partition flops, mean at SS
     - 523.1 ps
     - 523.1 ps
   * - setup at SS
     - -42.9 ps
     - +16.2 ps
   * - hold at FF
     - -65.9 ps
     - +6.5 ps

Layout targets (``make check-top``) on the final database: channels 10.032 to
10.056 um, SLVT 6.1% of 8,361 cells, 540 ports on their edges, no signal wire
above M7, supply pins on M9. The south corridor carries at most 128 wires on M4
and 38 on M6 (under the readout) against 252 and 189 tracks.

Not checked in this record: the sign-off run of the top, which is recorded in
runs/README.rst and the README.
