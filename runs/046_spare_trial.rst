Run 046: the strip with spare cells, its ECO revision and the metal-only change
================================================================================

A trial of release 1.4's inputs on the whole strip, at 8 threads, from a fresh clone of commit bd3db33
with ``build/`` a link to an empty folder (but for the 1.3 netlists, copied from run 044's build, whose
synthesis inputs are unchanged). It started at 22:51 UTC on 2026-12-27 with ``make -j2 signoff-build``
and then built the ECO revision and the metal-only revision. It is the build whose ECO reports wrote
the functional ECOs' ``[frozen]`` except lists for the closing run. Two earlier attempts of the same day
were stopped: the first (commit d0df53f) after its readout, whose final layout left 4 late cells up to
0.11 um beyond the reach, because the groups covered only global placement's cells; the second (commit
4260578) after its lane, which left one cell 0.04 um beyond, because the rows between the lane's banks
were sampled more sparsely than the others. Each fix is in the commit that followed. The second
attempt's top was taken on to route at 4 threads (below) as an early test of the top's flow.

Spares as placed
----------------

Every master got its groups after scan stitching (``flow/spares.py``, on global placement):

.. code-block:: text

   vmac_lane     spares: 482 cells in 44 groups (0 for cells beyond) beside 24273 cells of global placement, over 7930 points of the rows
   vmac_readout  spares: 352 cells in 32 groups (0 for cells beyond) beside 18709 cells of global placement, over 5690 points of the rows
   vmac          spares: 249 cells in 26 groups (0 for cells beyond) beside 7183 cells of global placement, over 12472 points of the rows

The top has 15 whole groups (9 in the west bay, 6 in the hub's stretch of the south corridor) and 11
repeater groups. Its group lines name the nearest ungated clock for a repeater group too, although a
repeater group holds no flop (a misleading log line, left as it is so that the closing run reads the same
script). On the final layouts (``make check-spares-LEVEL``, ``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - level
     - placed cells without spares
     - spare cells (ties; flops)
     - share
     - worst cell against its reach
   * - ``vmac_lane``
     - 25,716 (run 044: 25,704)
     - 482 (88; 44 flops)
     - 1.87%
     - 1.05 um inside
   * - ``vmac_readout``
     - 20,095 (run 044: 20,092)
     - 352 (64; 32 flops)
     - 1.75%
     - 1.20 um inside
   * - ``vmac``
     - 8,532 (run 044: 8,561)
     - 249 (45; 18 flops)
     - 2.92%
     - 0.91 um inside

The strip's placed cells without spares are 4 x 25,716 + 20,095 + 8,532 = 131,491 (run 044: 131,469;
at most 132,000), with 2,529 spare cells beside them. Pictures: ``runs/vmac_lane_spares_046.png``,
``runs/vmac_readout_spares_046.png`` and ``runs/vmac_spares_046.png``, each spare highlighted (``make
spare-pictures``).

The partitions
--------------

The readout is byte-equal to the second attempt's, whose ``signoff run --only`` of every layout check
passed (22 passed; the bench, coverage and mutants are the base's and were left out):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 24 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  ir           2 of 2 items passed, 237 s
   PASS  drc          3 of 3 items passed, 546 s
   figures: ... power_mw=16.554 ... setup_slack_ns=0.038569 hold_slack_ns=0.005028 ...
   SIGNOFF PARTIAL vmac_readout (not signed off): 22 passed

The lane's run of the same checks passed too (22 passed): setup +22.0 ps at SS, hold +7.3 ps at FF,
power 32.631 mW at TT (run 044: 32.56 mW). Excerpts: ``runs/excerpts/046_signoff_vmac_lane_only.txt``
and ``runs/excerpts/046_signoff_vmac_readout_only.txt``.

Setup and hold against release 1.3 (sign-off, SS and FF):

.. list-table::
   :header-rows: 1

   * - level
     - run 044
     - run 046
     - worst path now
   * - ``vmac_readout``
     - +44.5 / +5.6 ps
     - +38.6 / +5.0 ps
     - ``tag_valid`` to ``tag_valid_q``: two port delay cells (78.7 and 83.6 ps) and an AND2, 7.3 ps slower
       than in run 044 on the second cell's load and the AND2; hold at the register file's ``wdata_in``
   * - ``vmac_lane``
     - +24.8 / +5.9 ps
     - +22.0 / +7.3 ps
     - ``rd_data[173]``: its register's clock leaf now arrives 17 ps later than in run 044 (flow
       report: 220.9 against 203.4 ps at SS in the second attempt), while the output budget's reference
       moved 2 ps

The readout's setup and hold and the lane's setup fall short of the 1.3 figures that release 1.4 is to
hold; the lane's hold is better. Neither path touches a spare; both move with the placement and the
tree, which the spares perturb. They stand as open.

The top
-------

The top's placement put its 26 groups in (15 whole, 11 repeater), and its tree stage bypassed 48 delay
cells whose loads kept the 10 ps hold margin at FF without them (``4_cts.log``: "surplus hold cells
bypassed: 48"). At global route its worst setup at SS in the flow's timing is +10.7 ps (run 044: +11.4
ps). Its final report (flow's timing with its own extraction, not sign-off) reads +17.9 ps of setup at SS
and +9.6 ps of hold at FF (run 044: +25.2 and +10.0 ps):

.. code-block:: text

   command_token_op[1]/D (SDFHx2_ASAP7_75t_L) 1507.42 1489.52   17.90 (MET)
   u_lane3/scan_in[1] (vmac_lane)       1368.07 1348.48   19.58 (MET)
   command_valid/D (SDFHx2_ASAP7_75t_L) 1500.80 1464.95   35.86 (MET)

``command_valid``, 1.3's worst path, gained 10.7 ps with its surplus delay cell gone, but
``command_token_op[1]`` on the same opcode bits lost 8 ps against 1.3's +25.9 ps: its own branch delay
cell stayed, since its hold needs it. The top's sign-off was not run.

The second attempt's top, on that attempt's partitions and at 4 threads, reached the same stage. Its
global route read ``command_valid`` at +27.6 ps (run 044: +13.3 ps), since its third delay cell is gone,
and ``command_token_op[1]`` at +9.4 ps (run 044: +11.4 ps) as the worst path.

The ECO revision
----------------

The guard-overflow lane ECO ran on the lane: 24 new cells from the cones (8 flops), one port buffer and
three delay cells, 28 cells added and none moved (run 044: 27), 66 nets rerouted. ``make eco-frozen``'s
writer gives the lane configuration the same 17 names as before. The blanked-samples top's cones changed
the same endpoint as in 1.3, and its except list, written from this run's report, names other scan
neighbours of the new flops (``u_hub.token_entry[133]`` and five more in place of five).

With the ECO route as it stood at commit bd3db33, the blanked-samples top's final report read +2.4 ps of
setup at SS at ``bc_mac_acc/D``, and the guard-overflow top built on it -0.8 ps at the same pin (flow's
timing, which equals sign-off's on these layouts). The new gate in front of ``bc_mac_acc/D``
(``blank_samples_cell_1``, an OA211) stood at (366.1, 11.1), 80 um east of its flop at (286.6, 10.3),
because the patch puts a new cell at the mean of the pins that it joins and two of its nets come from the
hub's new flops; its input from the start gate ``_12843_`` beside the flop went 65 um east behind a
far-load buffer and its output 80 um back. In run 044 the same gate stood at (368.8, 10.5) with its flop
at (304.7, 10.5), and the path had some 70 ps more. The ECO route now moves a new gate whose output has a
single load, a start pin more than 40 um away, beside that pin (commit e745c6b), the mirror of the
far-load rule. It moved that gate in the blanked-samples top and two gates
(``guard_overflow_cell_7`` and ``_10``, 64.7 and 59.0 um from ``u_lane2`` and ``u_lane3``'s
``status_clear[2]``) in the guard-overflow top, and none in the lane. The ECO stages were then run again
on the same base:

.. list-table::
   :header-rows: 1

   * - configuration
     - cells added (delay, repair)
     - flow's final report, setup SS / hold FF
     - ``signoff run --only`` (slack, corners, electrical, parasitics, frozen)
   * - blanked samples, ``vmac``
     - 50 (5, 1)
     - +17.2 / +8.6 ps
     - PASS (5 passed): +14.6 / +8.6 ps
   * - guard overflow, ``vmac_lane``
     - 28 (3, 0), 0 moved
     - +20.3 / +7.3 ps
     - not run
   * - guard overflow, ``vmac``
     - 104 (15, 12), 20 start cells removed
     - +16.4 / +7.6 ps
     - FAIL (4 passed; ``electrical``): +15.5 / +7.6 ps
   * - base, ``vmac``
     - (the base top of this run)
     - +17.9 / +9.6 ps
     - PASS (4 passed, without frozen): +16.3 / +9.6 ps

The guard-overflow top's ``electrical`` failed on one pin: ``_12798_/B`` at 0.3221 ns against 0.32 ns at
SS (func and shift). Its net, ``net3000``, runs from the BUFx2 ``wire3002`` at the north edge (326.8,
106.3) to the hub at (323.8, 10.1), 161 um of M2 and M3 down the channel at x = 292.8 um; in the base it
reads 310.5 ps, and so do two more of the same kind (``u_hub.cof_in_sop/D`` 312.2 ps, ``place1765/A``
279.3 ps), above the 256 ps that the top's electrical rounds aim at, after all six rounds. The ECO's new
net ``guard_overflow_net_87`` runs on the next M2 track for 16 um and adds 1.6 fF of coupling (29.3
against 28.5 fF in all), which takes the pin over. The flow's final report of that top lists the same
pin (``6_final.electrical.txt``); no ECO stage fails on it. The base's rounds cannot mend these nets:
repair_design sizes its buffer on the net's Steiner tree, which runs over a partition, and legalization
puts it back beside the driver, so each round adds two buffers at the north edge and the same three pins
come back. The closing run (run 047, commit e745c6b) had started before this was found, so it carries
the same pin; the fix (a buffer in the channel, below) came after it.

The guard-overflow top's except list, written from this run's report by ``make eco-frozen``, names 58
cells; it changed against the committed one (``cof_bank[1]``, ``mac_valid[0]``, ``u_hub.cmd_in[17]``,
``u_hub.token_entry[186]`` and ``[218]`` in place of five other scan neighbours), and the run of its
cones on the moved-gate base gave the same names.

The metal-only change
---------------------

On the guard-overflow top above (with the moved gates), ``flow/eco_spares.py`` found one changed endpoint
(``error_opcode/D``) and the new register ``u_cmd_ingest.in_nop``, and mapped them onto 8 spares:

.. code-block:: text

   register u_cmd_ingest.in_nop: spare spare_22_SDFHx1_0 on clknet_leaf_11_clknet_group_u_lane0
   spare spare_25_NOR2x1_0: NOR2x1_ASAP7_75t_L at (0.97, 95.17), farthest start pin on its nets 12.9 um
   spare spare_16_NOR2x1_0: NOR2x1_ASAP7_75t_L at (6.97, 98.42), farthest start pin on its nets 14.2 um
   spare spare_16_NAND2x1_1: NAND2x1_ASAP7_75t_L at (6.48, 98.42), farthest start pin on its nets 0.0 um
   spare spare_22_INVx1_0: INVx1_ASAP7_75t_L at (4.72, 80.59), farthest start pin on its nets 0.0 um
   spare spare_15_NAND2x1_1: NAND2x1_ASAP7_75t_L at (4.48, 74.11), farthest start pin on its nets 47.6 um
   spare spare_20_NAND2x1_1: NAND2x1_ASAP7_75t_L at (6.97, 55.22), farthest start pin on its nets 40.6 um
   spare spare_20_NOR2x1_0: NOR2x1_ASAP7_75t_L at (6.70, 56.02), farthest start pin on its nets 0.0 um
   spare spare_22_SDFHx1_0: flop at (4.72, 80.33)
   start cells rewired 1: error_opcode

(0.0 um: the gate's nets join only other spares.) The route stage (``flow/eco_metal.tcl``) put the spare
delay cell ``spare_22_HB4xp67_0`` at (4.54, 81.00) in front of the new register's D (hold at FF 10.1 ps
before the route), rerouted 24 nets, found no antenna violation and reported "cells added 0, removed 0,
moved or resized 0 of 403036". Nine spares are used in all: seven gates, one flop and one delay cell. The
new nets carry 56.0 um of wire and the eight start nets that gained loads 28.9 um more, 84.9 um in all
(routed lengths read from both layouts). The touched paths, worst slack through each start net before
and after (flow's timing on the final layouts, setup at SS / hold at FF):

.. list-table::
   :header-rows: 1

   * - net (driver)
     - loads before, after
     - guard-overflow top
     - metal-only revision
   * - ``net1802`` (``input1802``, ``cmd_data`` bit)
     - 1, 2
     - +16.4 / +31.9 ps
     - +11.6 / +24.1 ps
   * - ``net1803`` (``input1803``)
     - 3, 4
     - +34.3 / +18.6 ps
     - +27.1 / +20.8 ps
   * - ``net1801`` (``input1801``)
     - 2, 3
     - +49.6 / +28.8 ps
     - +45.7 / +29.9 ps
   * - ``net1800`` (``input1800``)
     - 2, 3
     - +58.4 / +29.1 ps
     - +52.3 / +31.5 ps
   * - ``net1691``, ``_07042_``, ``net1671``
     - 2, 2, 11; one more each
     - +432.3, +780.3, +712.8 / +65.6, +41.0, +49.9 ps
     - +437.0, +773.8, +707.4 / +75.6, +45.3, +51.8 ps
   * - ``spare_22_SDFHx1_0_scan_qn`` (its scan link)
     - 1, 2
     - +895.9 / +16.6 ps
     - +815.5 / +20.9 ps
   * - ``error_opcode/D``, ``spare_22_SDFHx1_0/D``
     - endpoints
     - +740.9 / +35.8 ps; spare unused
     - +727.4 / +37.9 ps; +35.1 / +24.1 ps

The new loads on the opcode bits cost ``command_token_op[1]`` 4.8 ps (the top's worst path, now +11.6 ps)
and ``command_valid`` 7.2 ps (+27.1 ps). ``signoff run --only`` on the metal-only configuration:
``structure``, ``equiv`` (the patched RTL's netlist) and ``frozen`` (``base_layers``, ports, pins, pin
order, outline; cells added, removed, resized and moved goals of 0) PASS; ``slack`` PASS at +10.7 / +7.6
ps; ``electrical`` FAIL on the guard-overflow top's pin ``_12798_/B`` (0.3221 ns), which the change does
not touch. Excerpt: ``runs/excerpts/046_signoff_nop_opcode_only.txt``.

Channel buffers
---------------

The top's ECO stage now ends with a step of its own: each load pin still above the rounds' target after
them gets a BUFx4f at the middle of its net's longest routed segment (in the channel or the corridor), the
touched nets are routed again, and a pin still above the target after two such rounds fails the stage. A
trial of the step on this run's base top (a copy, at 4 threads) put buffers at (291.33, 58.86), (291.33,
59.94) and (75.82, 10.26) and read the three pins at 56.5, 59.8 and 80.7 ps at SS; setup at SS went from
+17.9 to +18.2 ps (``u_lane3/scan_in[1]`` from +19.6 to +56.4 ps) and hold at FF stayed +9.6 ps.

The base top's ECO stage then ran again with the step (commit bd7e46c, 2,901 s at 8 threads beside the
closing run), and the three ECO tops after it:

.. code-block:: text

   round 1: u_hub.cof_in_sop/D at 312.2 ps, a buffer at (292.83, 60.02) on net2999
   round 1: _12798_/B at 310.5 ps, a buffer at (292.80, 58.73) on net3000
   round 1: place1765/A at 279.2 ps, a buffer at (75.79, 11.93) on net374
   round 1: channel_buffer_33005 legalized at (75.82, 10.26)
   round 1: channel_buffer_23004 legalized at (291.33, 58.86)
   round 1: channel_buffer_13003 legalized at (291.33, 59.94)
   channel buffers added 3

The top has 8,535 placed cells without spares (the strip 131,494). With the buffers the new register of
the metal-only change read -24.1 ps of hold at FF without wires, so the route stage as it stood put two
spare HB4 in front of it (44.7 ps of hold, 1.7 ps of setup before the route) and its final report read
-56.8 ps of setup at SS there; the stage had not failed, since it judged the changed inputs only before
the route. It now judges hold on the extracted routes and fails on a miss after the route (commit
6f9550b). On the routed wires the register read -11.3 ps of hold, took one spare delay cell
(``spare_22_HB4xp67_0``), and read +34.1 / +24.3 ps after its reroute (``error_opcode/D`` +727.2 /
+38.9 ps). Picture of the change in the west bay: ``runs/vmac_metal_change_046.png`` (``make
eco-picture``: the used spares and the nets that the change joined highlighted).

.. list-table::
   :header-rows: 1

   * - configuration
     - flow's final report, setup SS / hold FF
     - ``signoff run --only`` (slack, corners, electrical, parasitics; frozen on the revisions)
   * - base, ``vmac``
     - +18.2 / +8.8 ps
     - PASS (4 passed): +16.5 / +8.8 ps
   * - blanked samples, ``vmac``
     - +17.2 / +8.6 ps
     - PASS (5 passed): +16.2 / +8.6 ps
   * - guard overflow, ``vmac``
     - +16.3 / +7.4 ps
     - PASS (5 passed): +15.4 / +7.4 ps
   * - metal-only, ``vmac``
     - +11.5 / +7.4 ps
     - PASS (7 passed, with structure and equiv): +10.6 / +7.4 ps

No pin is over its slew limit at any of the four tops.

The review of these changes (Design review, R56 to R62) led to commits 4e86676 and 0716d7f: the channel
buffers take only the pins over the target, pass over segments above a partition and fail far from their
wire, and the metal-only stage judges every path through the start nets that it joins. The top's ECO
stage ran once more with 4e86676's script (the final one but for one report line) and the three ECO tops
after it with the final scripts. The buffers came out as before (1.58 to 1.69 um from their places), and
the metal-only stage now reports the touched paths itself:

.. code-block:: text

   start net net1802 (input1802/Y): setup at SS 16.6 to 11.8 ps, hold at FF 31.6 to 23.9 ps
   start net net1803 (input1803/Y): setup at SS 34.5 to 27.3 ps, hold at FF 18.4 to 20.5 ps
   design: setup at SS 16.6 to 11.8 ps, hold at FF 7.0 to 7.0 ps

.. list-table::
   :header-rows: 1

   * - configuration
     - flow's final report
     - ``signoff run --only``, as above
   * - base, ``vmac``
     - +18.2 / +8.8 ps
     - PASS (4 passed): +16.5 / +8.8 ps
   * - blanked samples, ``vmac``
     - +17.2 / +8.5 ps
     - PASS (5 passed): +16.2 / +8.5 ps
   * - guard overflow, ``vmac``
     - +16.6 / +7.0 ps
     - PASS (5 passed): +15.6 / +7.0 ps
   * - metal-only, ``vmac``
     - +11.8 / +7.0 ps
     - PASS (7 passed): +10.9 / +7.0 ps

Excerpt: ``runs/excerpts/046_signoff_tops_final_only.txt``.

The touched-path check was seen to fail once on a bad input: the metal-only stage run by hand on the same
guard-overflow top and patch with the top's SDC at a 1003.25 ps period (``sed 's/1017\.25/1003.25/'``, 14
ps tighter, so that ``net1802``'s paths read about +2.6 ps before the change and -2.2 ps after) passed its
changed inputs and stopped with "the metal-only change leaves a path through a touched start net, or the
design, with negative slack". Its test of a changed input with no timed path was seen to fail the same
way, with ``eco_endpoint {spare_11_SDFHx1_0} D`` (a free spare flop, whose D stays on its tie) added to a
copy of the patch: "changed inputs miss setup or hold on the routed wires". The channel step's failures (a
buffer more than 5 um from its wire, an unparsed line of the slew report) have not been seen to fail. The blanked-samples and guard-overflow tops'
except lists written from these cones equal the committed ones (17 and 58 names), and so does the lane's
(17). The top's hold at FF falls 0.8 ps with the buffers (``u_regs.special_flag[0]/D``, its capture
clock 0.9 ps later). The closing run of release 1.4 is still to be run on these inputs.

Not checked in this run: the full sign-off of any top or revision (only the ``--only`` runs above),
flat timing, the correlation, scan shift, the four-state check, ``make handoff``. The run's checkout had ``flow/cell_breakdown.py``
replaced by the next commit's (a report, which no stage reads).
