Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each row gives a case that failed on the plan as
it then stood, its severity, the fix that the specification now carries (or
the reason for none), and the test or run that covers it. Rows R12 onwards
come from later reviews of the changed plan, R25 onwards from the review of the
outline at 6:1, R32 onwards from the review of the area and power recovery
(scan order by clock gate, hop margin, minimum input budgets, M7 on its track
grid), R39 onwards from the review of the timing models, R45 onwards
from the review of the bays and ties of release 1.3, R48 onwards from the
review of the spare cells of release 1.4, and R56 onwards from the review of
the three route changes that followed run 046 (a new gate beside its far start
load, buffers in the top's channels, the metal-only change's hold on routed
wires).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``MAC`` A and ``MAC`` B on bank 0, with a coefficient packet meant to
       follow B. A gap in the samples after A lets the packet in before B, so
       B multiplies by old or new coefficients depending on timing.
     - serious
     - A ``LOAD`` command consumes each coefficient packet, and loads and
       MACs on one bank are ordered by command position. A coefficient packet
       with no ``LOAD`` waiting is held at the port.
     - testbench runs ``mix`` and ``mix2`` (back-to-back ``MAC``, ``LOAD``,
       ``MAC`` on one bank, random gaps), compared with the model
   * - R2
     - ``res_ready`` low while 128 results queue, each with its own channel,
       sop and eop. The 64-bit queue word is full with the FP32 pair, so the
       sideband is lost.
     - serious
     - A 128 x 10 flop array on the queue's pointers. The readout is widened
       to about 66 um.
     - testbench run ``queue_fill``; readout area in the placement record
   * - R3
     - ``READ`` with clear, ``CLEAR`` or ``FILL`` on a context that has no
       beat in the same slot. With the clock gate driven by the beat enable
       alone, the write is lost and a later read returns the old sum.
     - serious
     - The gate of context c is enabled by (beat enable and slot c) or (a
       token that writes c). The first ECO gates only the beat term.
     - testbench run ``tokens``
   * - R4
     - ``reg_rst_n`` alone after a completed access resets the toggle on
       ``reg_clk`` but not its copy on ``clk``, so the core sees a phantom
       request. ``rst_n`` alone in mid-access repeats it.
     - serious
     - Four-phase level handshake with held data. Each half of the crossing
       is reset by either reset, synchronized into its own domain, and acts
       only on a request that it has seen low first.
     - testbench runs ``reset_core``, ``reset_reg``, ``reset_both``
   * - R5
     - A cut through the south corridor over ``u_lane1`` needs about 360
       wires against about 330 usable tracks on M4 and M6.
     - serious
     - The far lanes' buses cross the near lanes through a buffered
       feedthrough in the lane master. The corridor keeps about 160 wires.
     - top-level global route with no overflow and 100 to 140 long wires in
       the corridor (run 005); the routed top has no overflow and at most 166
       wires in the corridor, 128 on M4 and 38 on M6 under the readout,
       against 252 and 189 tracks (run 011, ``make check-top``)
   * - R6
     - At the lane's 0.135 um2 a cell the readout needs about 5,350 um2, not
       52 x 82 um, before the sideband array.
     - serious
     - Readout about 66 x 82 um and strip about 602 x 98 um. Partitions are
       resized to the measured area after the first synthesis.
     - first synthesis of every level (run 001), utilization of the first
       placement (run 002); routed, the lane is 147.744 x 82.080 um at 51.0%
       and the readout 79.488 x 82.080 um at 51.6% (run 010), and the strip
       727.056 x 98.176 um (run 011)
   * - R7
     - At about 2 W/mm2 in a lane, the top's drop alone is 1.6% or more,
       over a top share of 1.5%, while a block's own drop is about 0.2%.
     - serious
     - IR limit shared as 0.5% per partition and 2.0% for the top.
     - sign-off ``ir`` at each level and the sum of the levels' worst drops:
       lane 0.34% and readout 0.31% (run 010); the top's check could not
       run (run 011), so the sum is open
   * - R8
     - ``CONTEXTS`` raised to 12 only to reach the cell estimate makes the
       accumulate multiplexer 14 inputs wide.
     - minor
     - The requirements set the rule (nearest the size within 4 to 12), so
       it stands, provided that the placed accumulate loop still closes.
     - placed timing of the lane at 12 contexts: the loop has +81.8 ps at
       global route (run 004)
   * - R9
     - A 64-beat ``MAC`` with a ``READ`` one cycle behind it: the result
       leaves about 80 cycles after the command, so a latency counted from
       the command cannot hold.
     - minor
     - Latency counts from the later of the ``READ``'s acceptance and the
       acceptance of the last beat of the packet before it, with
       ``res_ready`` high.
     - figure ``readout_latency_cycles`` of runs ``workload`` and ``latency``
   * - R10
     - A context near +2^99 and a blanked beat (or an empty slot) with a
       positive product. An unqualified overflow test sets the flag although
       the context is unchanged.
     - minor
     - The overflow test is qualified by the context's beat write enable.
     - ECO testbench run with blanked beats at the guard limit
   * - R11
     - Partition segments of 30% and a top route of 40% use the whole period
       and leave nothing for uncertainty and OCV (about 80 ps).
     - minor
     - The top route is budgeted at about 330 ps after uncertainty and OCV.
     - flat timing across the levels at SS and FF: setup +9.25 ps, the
       feedthrough +303.67 ps and the broadcast +155.38 ps at SS; hold at FF
       misses by 20.57 ps at the top's input-port registers (run 011)
   * - R12
     - A master holds ``reg_req`` for a read, and ``rst_n`` alone is pulsed
       before the acknowledge. The master cannot see the core reset, so a
       crossing that drops the access leaves it waiting for ever, while the
       rule for requests made during core reset says it is served.
     - serious
     - Only ``reg_rst_n`` drops an access. Through a core reset the
       ``reg_clk`` side keeps the request, lowers it while the core is in
       reset, raises it again afterwards and acknowledges it exactly once.
     - testbench run ``reset_core`` (an access open at every ``clk`` offset
       of the reset, exactly one acknowledge, data from after the reset)
   * - R13
     - Port delays counted from the clock pin leave ``cmd_ready`` due before
       its register is clocked, since a balanced tree over a 600 um strip
       takes several hundred ps.
     - none
     - The case does not hold here: port budgets count from the mean clock
       arrival at the port registers, so the tree's latency is not charged to
       the budget, and the port registers must lie within 30 ps of that mean.
       The integration notes give the insertion delay for the SoC's tree.
     - sign-off ``sdc`` and ``clocks`` checks at the top
   * - R14
     - Eight ``READ`` commands accepted while a packet arrives all count
       from its last beat, but leave one per cycle, so the fifth to eighth
       take 21 to 24 cycles.
     - serious
     - Each ``READ``'s reference cycle is also no earlier than one cycle
       after the previous ``READ``'s, as the required rate of one result per
       cycle implies.
     - run ``latency`` measures every ``READ`` of the burst
   * - R15
     - ``MAC``, four ``CLEAR`` commands and a ``READ``, all accepted early.
       The tokens issue one a slot after the packet's last beat, so the
       ``READ`` leaves 22 cycles after that beat. A ``MAC`` accepted after
       its buffered samples, or waiting for a late ``LOAD``, delays it
       further (25 and 40 cycles).
     - serious
     - Every token command has a reference cycle, at least one after the
       previous token command's. The limit applies when the ``MAC`` before
       the ``READ`` was not held by its own command or a ``LOAD``.
     - run ``latency``, every ``READ`` measured
   * - R16
     - ``rst_n`` falls a few ns before ``reg_clk`` samples an acknowledge
       already on its way; ``reg_ack`` pulses with pre-reset data, which the
       interface forbade. Likewise ``reg_ack`` can pulse just after
       ``reg_rst_n`` falls.
     - serious
     - A 5-cycle window after each reset edge (two synchronizer stages, the
       distribution and acknowledge registers, one cycle for metastability)
       in which an acknowledged access is complete; both outcomes are allowed
       there.
     - runs ``reset_core`` and ``reset_reg`` at every offset
   * - R17
     - ``rst_n`` falls in cycle 0: two synchronizer stages, one distribution
       stage, the partition's input register and the ``res_valid`` flop give
       cycle 5 or 6, not 4.
     - minor
     - The readies and ``res_valid`` are low within 8 cycles.
     - runs ``reset_core`` and ``reset_both``
   * - R18
     - The guard-overflow test adds about four gates after the 100-bit add,
       on the accumulate loop, which the frozen ECO cannot retime.
     - serious
     - The test is made one cycle later from registered copies of the three
       terms.
     - ECO timing and its testbench run at the guard limit
   * - R19
     - The unread blank bit and the duplicate ``bc_mac_acc`` flops are
       removed by synthesis, so the first ECO needs new flops and a FIFO
       column, not only a gate.
     - minor
     - Synthesis keeps ``bc_mac_acc`` apart from the equal ``bc_mac_valid``
       and ``beat_issued`` flops (its keep list), so the ECO adds the bit's
       register, a FIFO column and the gate: a budget of about 10 flops and
       50 cells, under the 300 allowed.
     - ECO cell count in its run record
   * - R20
     - Lane 3's status travels at least 466 um to the west bay. A single
       cycle needs about 1,000 ps with the partition's 305 ps.
     - minor
     - Status, clears, queue level and counter pulses pass corridor
       registers every 250 um.
     - top-level placement timing
   * - R21
     - At 23,000 cells and 0.135 um2 a cell, a 120 um lane is at 48%, not 45%.
     - minor
     - The width is set from the measured cell area at 45%, with utilization
       defined over the core less macros and halos.
     - floorplan check in CI, first placement record
   * - R22
     - A 2 ns bound from ``reg_clk`` to ``clk`` lets the held fields arrive
       after the core samples them two ``clk`` edges after the request.
     - minor
     - 1 ns from ``reg_clk`` to ``clk``; 2 ns the other way.
     - sign-off ``exceptions`` and ``slack`` at the top
   * - R23
     - ``SPILL`` then ``FILL`` on the context that the next packet starts
       with, or one-beat packets each followed by a ``READ``, stall the
       sample port although the stated throughput condition holds.
     - minor
     - The throughput condition excludes a ``FILL`` within three token
       commands of a ``SPILL`` and asks for at most one command per beat.
     - run ``workload``
   * - R24
     - A one-beat ``MAC``, then five 512-beat ``LOAD`` commands on the other
       bank, then a ``READ``. The hub holds four ``LOAD`` commands waiting for
       coefficients and decodes nothing further, so the ``READ`` leaves 527
       cycles after its reference cycle, with every stated condition met.
     - minor
     - The limit's conditions now include fewer than four ``LOAD`` commands
       waiting for their packets ahead of the ``READ``. Deeper decoding
       would cost a larger command queue for a case outside the workload.
     - no committed test; the case was run once against the testbench's
       latency check, which reported 527 cycles
   * - R25
     - The strip at 6:1 with run 013's mesh, at the same power and area. The
       top dropped 2.98% (20.8 mV at TT against the 14 mV of its 2.0% share).
       At 109 um the last M8 strap at a 21.6 um pitch would sit at 92 um, so
       the top 13 um of every partition would be fed through M7 from one
       side, and M7's share of the drop grows with the cube of the M8 pitch.
     - serious
     - M7 and M9 pairs over every partition's centre column, where the
       solver feeds the partition, and M8 pairs at the partitions' 5.4 um pin
       pitch from their bottom edge, so that the top pin rows lie within
       1.1 um of a strap. The top's own estimate gives 0.83% (run 017).
     - sign-off ``ir`` at the top and ``make ir-sum``
   * - R26
     - A partition height that is whole rows and whole M4 and M6 pitches
       (0.192 um). The nearest such height, 95.04 um (352 rows, 495 pitches),
       gives a strip of 5.7:1.
     - minor
     - None needed: partitions stand at y = 12.096 um, which is on the row
       grid and both track grids, so 92.88 um (344 rows) serves, and the top
       edge off the M6 grid does no harm.
     - floorplan check (``make check-floorplan-vmac_lane``)
   * - R27
     - The far lane's bus crosses the near lane through the feedthrough.
       At the new outline the crossing shortens only from 167.7 to 150.9 um
       (the lane is narrower, the trunk longer), while the feedthrough's
       budget is for a 131 um lane.
     - minor
     - None needed: at 0.72 to 0.98 ps/um the crossing takes 94 to 128 ps
       against 275 ps.
     - flat timing (``make flat-timing``)
   * - R28
     - The M8 pitch is not stated. A pitch on both the M7 grid (0.064 um) and
       the M8 grid (0.08 um) must be a multiple of 0.32 um, and 21.6 or
       10.8 um is not.
     - minor
     - The pitches are set by the drop instead (M9 at 10.04 um on the
       partition centres, M8 at 5.4 um on their pin rows) and stated in the
       power grid section. M7 stands on its own track grid: a pitch of 157
       tracks (10.048 um), strap and gap of 4 tracks, each strap centred on a
       track, the pairs within 0.224 um of the partition centres.
     - sign-off ``grid`` and ``drc`` at the top
   * - R29
     - The SRAMs' power density: 14 mW over 12,117 um2 is 1.16 W/mm2, not
       1.4, and 5.7 W/mm2 over a coefficient bank.
     - minor
     - The power grid section gives both figures.
     - sign-off ``ir`` of the lane
   * - R30
     - The feedthrough's split of 35%, 30% and 35% adds to the whole period
       and leaves nothing for the 30 ps uncertainty or the OCV (R11 again).
     - minor
     - The timing budgets state the 275 ps that the lane's constraints leave
       for the crossing.
     - flat timing
   * - R31
     - The lane's east edge carries 402 pins (the bus and the feedthrough's
       output, with their valid bits). On M6 clear of the straps the band
       from 49.5 to 92.4 um has room for about 285.
     - minor
     - The lane's own bus is on M6 and the feedthrough's output on M4, as
       the floorplan section now says.
     - floorplan check and sign-off ``placement`` of the lane
   * - R32
     - The lane-bus budget took its launch, 45.0 ps after the lane's mean,
       from the lane's Liberty view, which carries the late clock-to-output.
       Timed with the early derate the lane's ``rd_valid`` leaves 153.5 ps
       after its clock pin. In flat timing of run 025 ``u_lane1/rd_valid``
       reaches the readout 6.6 ps before a 40 ps budget allows, since the
       derates on the top's unshared branches (103 and 106 ps) cost 10.5 ps.
     - major
     - The budgets start from the early-derated launch, less the unshared
       derates and 5 ps: 14 ps for the near buses and 40 ps for the far
       buses, whose feedthrough adds at least 29.8 ps. The partitions' early
       views now carry the early clock-to-output, which the top reads at TT
       and FF (Clevedon-VMAC design plan, Timing models), so the row is closed.
     - flat timing at every corner in both modes; correlation of the views
       with flat timing
   * - R33
     - A 7 ps hop margin against a worst loss of 9.1 ps in run 022, measured
       on chains by location. By clock gate the hops are longer (mean 5.0 um
       against 2.2 um, 1% tail 24.4 um against 5.6 um), and the 24 hops at
       group boundaries sit on two gated branches whose wire errors do not
       cancel.
     - major
     - Hops within a clock group get 8 ps, above the worst loss (7.2 ps) of
       the lane's near-margin hops; hops across groups and each chain's first
       hop keep 10 ps. The loss is measured again on the rebuilt lane.
     - sign-off hold of each partition; ``make hop-loss-vmac_lane``
   * - R34
     - The top's chains run by location across its tap groups, which have
       roots of their own, and no top hop was measured.
     - major
     - The top keeps 10 ps on every endpoint.
     - sign-off hold of the top
   * - R35
     - The plan said each M7 strap leaves the next tracks free. Beside a wire
       wider than 0.033 um the layer needs 0.072 um, so tracks 6, 10 and 14
       of each pair are blocked too.
     - minor
     - The power grid section gives 9 blocked tracks of 157 (5.7%).
     - sign-off ``drc`` and routing of the top
   * - R36
     - The late-change section still said scan was stitched by location, the
       integration note gave the old M7 pitch and no partition budgets, and
       R28, the README and the release note said the straps were off the
       grid.
     - minor
     - Each is brought in line with the changed plan.
     - reading of the documents
   * - R37
     - The launch and insertion figures and the 23.4 mm of scan wire cited a
       run whose record did not contain them.
     - minor
     - Runs 026 and the scan-order record carry them.
     - the run records
   * - R38
     - With an odd number of gates a chain would end at its region's west
       end. Chain 1 also ends about 73 um from ``scan_out[1]`` and chain 0
       starts about 85 um from ``scan_in[0]``, as with the order by location.
     - minor
     - The last group always runs west to east. The distance to the pins is
       unchanged from the order by location and is left to the repair of
       slew and hold.
     - sign-off of the lane; ``make scan-sim-vmac_lane``
   * - R39
     - The top's constraints picked the partition instances by
       ``is_hierarchical == false``, which matches nothing, since the
       property reads 0. The 1.0 instance derate was never set, and the
       top's 5% fell on arcs that carry their derates: ``u_lane1/rd_valid``
       at SS took 327.06 ps instead of 311.49 ps.
     - major
     - The filter reads ``== 0``, and the constraints fail when only some
       partitions are read as views.
     - sign-off ``sdc`` of the top; correlation of the top's crossings
   * - R40
     - One view a corner times hold at SS through a partition's outputs with
       late delays and setup at TT and FF with early ones. Hold at SS on
       ``u_readout/lane1_*`` read 149.77 ps against 108.79 ps in flat
       timing, and setup at FF on ``rd_*`` 732.41 against 710.13 ps.
     - major
     - Sign-off times the other sense with an instance derate on the
       partitions (0.80 early at SS, 1.25 late at TT and FF), and the writer
       fails a view whose own senses lie beyond it (the partitions' ratios
       are 0.829 to 0.862). Flat timing judges setup and hold at every corner.
     - flat timing; correlation of the top's crossings
   * - R41
     - Slews at partition inputs reach 447 ps at SS (``u_lane3`` reset),
       388 ps (scan) and 326 ps (``ft_in_data[197]``), over the cells' 320 ps
       and far past the 80 ps end of the data-slew index, where extrapolation
       read hold on ``u_lane3/reset`` 33 to 48 ps optimistic. No check saw
       these slews.
     - major
     - The data-slew index runs to 320 ps, and every view input carries a
       ``max_transition`` of 320 ps less the slew that the partition's own
       wire adds, so the top repairs and checks the slew at the pins.
     - sign-off ``electrical`` of the top; correlation
   * - R42
     - The top's resets are bounded only by ``set_max_delay``, so a setup arc
       written as the period less the slack depends on the mode: merged over
       the modes, ``rst_n`` would carry 8052 ps against ``clk``.
     - major
     - The top's models give the resets no arc, and the integration note
       gives their bound.
     - correlation, which lists the two resets as bounded outside the views
   * - R43
     - Hold on ``smp_data*`` at SS read 52.88 ps with the views against
       44.37 ps flat: 7.2 ps from the port budget's reference moving to the
       mean of the top's own registers, and 4.3 ps from the view's pin
       capacitance (1.21 fF with the lane's wire against 0.93 fF seen in
       flat timing).
     - minor
     - The early views give an input its cells' pin capacitance alone. The
       reference is a property of timing the top with views and is written
       down in the plan; flat timing is the check.
     - flat timing; correlation of the top's crossings
   * - R44
     - The plan gave the early clock-to-output as 12 to 14% below the late
       one, where the lane gives 9.6 to 13.8%, and a hold need of 81.4 ps at
       5 ps slews without the 78.1 ps at the strip's slews. The sign-off
       rules still named flat timing at SS and FF only.
     - minor
     - The plan and the sign-off rules give the measured figures and every
       corner.
     - reading of the documents
   * - R45
     - Run 041's top failed sign-off's ``electrical`` on 110 partition pins
       at SS (32 at TT and at FF), all on the ties of ``u_lane3``'s unused
       feedthrough inputs, worst 5.05 ns against 0.215 ns. The pending row
       blamed the timer ('tool:', a tie without arcs whose slew grows with
       the load), and flat timing left tie nets out for that reason. The
       timer gives such a driver no slew and each pin the step response of
       the net's extracted RC: ``u_lane3``'s outer edge was the core's edge,
       with no row beside it, so its ties stood in the north-east corner and
       their nets reached 10.8 kohm and 64 fF of wire. ``u_lane0``'s ties
       stood beside their pins and passed.
     - major
     - A 4 um east bay of rows beside ``u_lane3`` out of the 16 um west bay,
       with the outline kept. Each run of at most 8 pins of one edge gets a
       FIRM tie on the first free site beside it. Flat timing judges every
       pin's slew, and the pending row is gone.
     - sign-off ``electrical`` of both revisions' tops; flat timing's slew
       check; ``make check-top`` (bays, ties); run 042, and the closing
       run 044 (SIGNOFF PASS with the release bars on every top)
   * - R46
     - The plan derived the tie bound from pins of about 1 fF and a limit of
       215 ps. The views lump the lane's wire into each feedthrough input
       (1.0 to 34.6 fF, up to 164 fF for a run of 8), and the pins' limits
       go down to 155 ps at SS, so the plan's own formula came within 11% of
       the limit. The slew also grows with the pins' count, not with the
       square of the span.
     - minor
     - The plan derives the bound from the views' pin capacitance, the via
       stack's resistance and the lowest limit (about 40 ps for 8 pins).
     - routed tie slews of runs 042 and 044 (worst 38.71 ps)
   * - R47
     - The plan put the far lanes' feedthrough inputs from 63.9 to 104.4 um,
       where the lane's abstract has them from 62.16 to 104.40 um.
     - minor
     - Corrected in the plan.
     - reading of the documents
   * - R48
     - The no-operation fix on spares: ``cmd_data[60]`` passes ``hold2433``
       and the port buffer ``input1790`` (384.1 ps at FF), then a spare NOR,
       NAND2 and inverter (15.4 ps) into a spare flop, whose hold needs
       416.9 ps. Hold misses by 17.8 ps, 27 ps short of the flow's margin,
       and the group had no delay cell. The existing branch to
       ``command_token_op[1]`` meets hold only through ``hold2424``.
     - serious
     - Every group holds an ``HB4xp67``. The metal-only stage puts the nearest
       free spare delay cell in front of each changed input that misses hold at
       FF by 10 ps, and fails if a changed input still misses setup or hold.
       Where two nets hold the same function, the port's own net is passed over.
     - Runs, run 046 (the metal-only change's hold at FF)
   * - R49
     - The reach was derived from two wires of 14 um: 1.76 x 14 ps plus
       2 x 0.0028 x 196 ps is 25.7 ps, already above the lane's 24.8 ps and
       the top's 25.2 ps before any gate, and a spare adds 12 to 18 ps of its
       own. Nor does the reach bound the wires: the no-operation fix joins
       ``input1790`` at (0.46, 102.2) and ``error_opcode`` at (10.12, 54.67),
       57 um apart. The 80 um reach costs 70.4 ps of wire, not 58 ps.
     - serious
     - The reach is stated as a density choice (16 um at about 1.5% of the
       cells), and the plan states which paths a metal-only fix may touch:
       those whose slack exceeds the wires, gates and delay cells that it
       adds. The rest, such as the lane's accumulate loop, take a functional
       ECO.
     - Clevedon-VMAC design plan, Spare cells
   * - R50
     - Spare flops in the channels had no flop of their clock nearby:
       ``spare_17_SDFHx1_0`` at (509.0, 79.2) joined the chain between
       ``cof_push[2]`` (102.6 um away) and ``tok_word[20]`` (118.7 um), so
       its x1 output drove 119 um (about 400 ps of slew at SS against
       320 ps), and each such flop made a clock leaf 70 to 90 um from any
       sink.
     - serious
     - A group gets a flop for a clock only where a flop of that clock stands
       within 20 um. The channels and corridors beyond the west bay and the
       hub get repeater groups without flops.
     - Runs, run 046 (groups and their flops)
   * - R51
     - A spare used by one metal-only change still counted as free: the
       metal-only script took any ``spare_*`` cell not taken in its own run,
       and the functional ECO script skipped every ``spare_*`` cell, so a
       second fix could rewire the first fix's NOR2, and a later functional
       ECO would read ``u_cmd_ingest.in_nop`` as missing.
     - serious
     - A spare is free only while every input but its clock and scan pins is
       on a spare tie net. Both scripts and the cover check use that test, and
       a used spare is a cell like any other.
     - Runs, run 046
   * - R52
     - The cover was shown only on global placement's cells. On run 044's
       final top, 137 cells (hold cells and port buffers that the tree and
       repair add in the north corridor) were beyond their reach, the worst,
       ``hold2608`` at (613.7, 108.4), 53.8 um beyond 80 um.
     - serious
     - The top keeps every lattice point of its regions, the north corridor
       and the channels included, and ``flow/spares.py LEVEL ODB`` repeats the
       cover on the final layout of every level.
     - Runs, run 046 (cover of the final layouts)
   * - R53
     - Spare groups were placed on sites that global placement's cells held,
       so 66 of the top's cells sat under spares, among them ``_12832_`` on
       ``command_token_op[1]`` (+25.9 ps), and legalization would push them
       aside in the bay that sets the top's worst path.
     - minor
     - Every placed cell counts as taken, so a group goes into whitespace.
     - Runs, run 046
   * - R54
     - Counts and text: the table's shares used final cell counts while the
       script printed shares of global placement's; the top's share is above
       2%; "2 flops in the west bay" held for three groups only; the Floorplan
       table put the hub in the channels beside the readout, which hold only
       repeaters; the top's spare regions were typed in, not derived.
     - minor
     - The plan names the final placed cells as the denominator, gives the
       top's share with its reason, derives the top's regions from the
       partitions' boxes, halos and ``hub_reach``, and the Floorplan table
       says repeaters.
     - Clevedon-VMAC design plan, Spare cells and Floorplan
   * - R55
     - The top's worst path in 1.3, ``cmd_data[63]`` to ``command_valid``
       (+25.2 ps at SS), was called a register-port path and blamed on the
       narrower west bay. Its make-up: two port ``HB4xp67`` (157.7 ps at SS),
       the port buffer (34.4 ps), 24.3 um of wire, an inverter, a third
       ``HB4xp67`` on the ``command_valid`` branch (67.7 ps), an ``AND4``
       (36.2 ps); 325.1 ps in all, of it 225.3 ps in hold cells. Hold repair
       at the tree stage put the third cell in before the second port cell,
       which later covered its path: the path kept 53.6 ps of hold at FF. The
       bay's wires were shorter than in 1.2.
     - serious
     - It is the command stream's ingest. After hold repair the top's tree
       stage bypasses each delay cell whose loads keep the 10 ps margin at FF
       without it.
     - Runs, run 046 (the top's worst path)
   * - R56
     - The metal-only stage judged only the changed inputs. In run 046 the
       change hung a NOR2 on ``net1802``, the port buffer of ``cmd_data[62]``
       (13.1 to 16.4 um of wire), and the top's worst path,
       ``command_token_op[1]``, fell from +16.26 to +11.51 ps and
       ``command_valid`` from +34.21 to +27.01 ps, unseen by the stage; a few
       um more would have passed it with the worst path negative.
     - serious
     - The stage records the worst setup and hold through every start net that
       the patch joins, and the design's, before the change, reports them
       again on the routed wires and fails on a negative one.
     - Runs, run 046 (the metal-only change)
   * - R57
     - A channel buffer went in with ``insert_buffer -net``, which puts every
       load of the net behind it, and nothing was timed after it. On a net
       with a load near the driver that load would go out to the channel and
       back through a BUFx4f (42.6 ps at SS in run 046).
     - serious
     - Only the pins over the target go behind the buffer (``-load_pins``),
       and the stage reports setup and hold after the buffers.
     - Runs, run 046 (channel buffers)
   * - R58
     - Nothing made the buffer land on its wire. The longest segment can run on
       M7 over a partition, where no row is: a midpoint near a lane's centre,
       such as (217, 58) in ``u_lane1``, is 46 um from any row, and
       legalization reaches about 27 um. The router also breaks a run into
       jogs (``channel_buffer_3_net3003`` crosses 72 um in seven M4 pieces),
       so the longest piece is a poor stand-in for the middle.
     - serious
     - A segment whose middle lies over a partition's box is passed over, and
       the stage fails if legalization moves a buffer more than 5 um. The
       middle of the longest piece stays the place; the half-length point
       along the route to the failing pin is not used.
     - Runs, run 046 (channel buffers)
   * - R59
     - The ECO route moves a new gate beside its far start load whatever its
       slack: it moved two inverters of guard overflow whose loads have 714 and
       725 ps of setup (two repair BUFx10 followed), and in blanked samples
       the move left a far-load BUFx2 driving 111.3 um and an OR3x1 driving
       82.4 um, although no path got longer.
     - minor
     - None in release 1.4. repair_design treats the new nets with a fifth of
       the limits held back, and sign-off's ``electrical`` passes on both ECO
       tops.
     - Runs, run 046 (the ECO revision)
   * - R60
     - The metal-only stage takes the nearest free spare delay cell however far
       it is, and does not check before adding an HB4 (about 78 ps at SS) that
       setup can carry it: a second HB4 at ``spare_22_SDFHx1_0/D`` would take it
       from +34.1 to about -44 ps.
     - minor
     - None beyond the stage's failure on a setup miss on the routed wires.
     - Runs, run 046
   * - R61
     - A changed input with no timed path reads 1e6 ps and passed the stage's
       test (the lane ECO reports ``_45396_/A`` so).
     - minor
     - The metal-only stage counts it as a miss. The functional ECO stages
       still report it without failing.
     - Runs, run 046
   * - R62
     - The channel step read its slew report by one pattern, so a changed
       format would read as no pin over the target; pins on clock nets were
       dropped without a word.
     - minor
     - An unparsed line fails the stage, and a clock pin over the target is
       reported and left to the tree.
     - Runs, run 046 (channel buffers)
