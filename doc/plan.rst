Clevedon-VMAC design plan
=========================

Clevedon-VMAC is one vector processor's complex multiply-accumulate array.
Four lanes each multiply one complex FP16 sample per cycle by a complex FP16
coefficient from their own SRAM and add the exact product into one of
``CONTEXTS`` accumulator contexts. A readout partition sums a context over the
four lanes exactly, rounds it once to complex FP32 and queues it for the
result stream. The block is closed in ASAP7 at 983.04 MHz (1017.25 ps) at SS,
0.63 V, 100 C. What is visible at the ports and registers is in the
interface note (Clevedon-VMAC interface); this plan covers the structure.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``vmac_regs``
     - top, west bay
     - register port on ``reg_clk``, four-phase crossing, register file on ``clk``
   * - ``vmac_reset_sync``
     - top, west bay
     - reset synchronizers and pipelined synchronous reset distribution
   * - ``vmac_cmd_ingest``
     - top, west bay
     - command stream sink and transport to the hub
   * - ``vmac_hub``
     - top, mid-strip
     - sample and coefficient stream control, command sequencer, tokens,
       hazards, result credits, broadcast to the lanes
   * - ``vmac_lane_ingest``
     - lane
     - data delay lines and FIFOs of the lane's sample and coefficient slices,
       coefficient pairing
   * - ``vmac_coef_bank`` (x2)
     - lane
     - wrapper of ``fakeram_256x64``
   * - ``vmac_cmul``
     - lane
     - four 11 x 11 significand multipliers, exponent sums, signs, special
       operands
   * - ``vmac_align`` (x4)
     - lane
     - shift a 22-bit product to its 81-bit position
   * - ``vmac_accum``
     - lane
     - pre-add, ``CONTEXTS`` x 200-bit contexts, one-cycle accumulate, tokens,
       one clock gate per context
   * - ``vmac_spill_ram``
     - lane
     - wrapper of ``fakeram7_64x256``
   * - ``vmac_rd_sum``
     - readout
     - exact four-lane sum per component
   * - ``vmac_rd_round``
     - readout
     - absolute value, leading-one search, normalize, round to FP32
   * - ``vmac_result_queue``
     - readout
     - wrapper of ``fakeregfile_128x64`` for the FP32 pair, a 128 x 10 flop
       array for channel, sop and eop, empty bypass, result stream source
   * - ``vmac_clock_gate``, ``vmac_sync``
     - all
     - wrappers of the ICG cell and of the synchronizer flops

The package ``vmac_pkg`` holds the sizes that more than one level uses:
``CONTEXTS`` (12), the depth of the lane FIFOs (8), the result queue depth
(128), and the broadcast alignment (3 cycles, below).

Pipeline
--------

Cycle n is the clock period that follows edge n, and each stage ends in a
register at the end of its cycle. A beat accepted at the sample pins in cycle
0 is registered at the end of cycle 0 by its lane (the data slice) and by the
hub (valid, marks, channel).

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - stage
   * - 0
     - lane north edge, hub
     - data into the lane delay line, control into the hub
   * - 1
     - hub
     - FIFO, match to the open ``MAC``, slot, coefficient address, token
   * - 2
     - south corridor
     - broadcast register, one stage for every lane
   * - 3
     - lane pins
     - lane input registers
   * - 4 (L0)
     - lane
     - sample leaves the FIFO, coefficient SRAM read
   * - 5, 6 (L1, L2)
     - lane
     - operand decode, significand multiply in two stages, exponent sums
   * - 7 (L3)
     - lane
     - align; spill SRAM read for a ``FILL``
   * - 8 (L4)
     - lane
     - pre-add, 82 bits
   * - 9 (L5)
     - lane
     - accumulate: a token acts first, then the beat's 100-bit add; the
       token's context into the lane readout register
   * - 10 (L6)
     - near lane, channels
     - lane bus to the readout input registers, the far lanes through the
       near lane's feedthrough; spill SRAM write for a ``SPILL``
   * - 11, 12
     - readout
     - four-lane sum, 102 bits
   * - 13 to 15
     - readout
     - absolute value, leading-one search, normalize, round
   * - 16
     - readout
     - queue bypass or queue, output register
   * - 17
     - south pins
     - ``res_valid`` high

A token that follows the packet's last beat is issued in the next slot, so its
result has ``res_valid`` high in cycle 18. The command path from the west pins
to the hub has two registers (ingest, transport), so a ``READ`` accepted in
cycle 0 is issued from the hub at the end of cycle 2, one slot after the last
beat. The budget is therefore 18 cycles against the limit of 20, with two
spare for corridor registers.

The accumulate loop holds the context multiplexer, the token-write bypass,
one 100-bit carry-propagate add and the write enable, nothing else. Each
context is therefore in resolved form in every cycle.

Partition interfaces
--------------------

Every partition port is registered inside the partition, except the lane
feedthrough. Signals of one broadcast slot reach the lane pins in the same
cycle. The hub drives the lanes so that a push of the sample or coefficient
FIFO is seen at the lane pins exactly 3 cycles after the data slice that it
pushes was at the same lane's data pins. A pop (``bc_mac_valid``,
``bc_cof_write``) is never seen before the push of its entry, and may be seen
in the same cycle.

``vmac_lane`` (4 instances, ``u_lane0`` to ``u_lane3``):

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - clock; synchronous reset, active high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains (tied low in RTL, stitched in the layout)
   * - ``smp_data``, ``cof_data``
     - in
     - 32, 32
     - the lane's slices of the sample and coefficient pins
   * - ``bc_smp_push``, ``bc_cof_push``
     - in
     - 1, 1
     - push the slice seen 3 cycles earlier into the sample or coefficient FIFO
   * - ``bc_mac_valid``
     - in
     - 1
     - a beat: pop one sample, read the coefficient, run it down the pipeline
   * - ``bc_mac_acc``
     - in
     - 1
     - the beat adds into its context; equal to ``bc_mac_valid`` in the base
   * - ``bc_mac_slot``, ``bc_mac_bank``, ``bc_mac_addr``
     - in
     - 4, 1, 9
     - context slot, coefficient bank, coefficient address (word ``[8:1]``,
       half ``[0]``)
   * - ``bc_cof_write``
     - in
     - 1
     - pop one coefficient beat and place it
   * - ``bc_cof_bank``, ``bc_cof_addr``, ``bc_cof_last``
     - in
     - 1, 9, 1
     - bank, coefficient address, last beat of the packet. An even beat that
       is not last is held; an odd beat writes ``{beat, held}`` to word
       ``[8:1]``; an even last beat writes ``{32'h0, beat}``.
   * - ``bc_tok_valid``, ``bc_tok_op``
     - in
     - 1, 2
     - a token: 0 ``READ``, 1 ``CLEAR``, 2 ``SPILL``, 3 ``FILL``
   * - ``bc_tok_slot``, ``bc_tok_clear``, ``bc_tok_word``
     - in
     - 4, 1, 6
     - context slot, clear after read, spill word
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 200
     - lane readout bus, ``[99:0]`` real, ``[199:100]`` imaginary, from a
       register
   * - ``ft_in_valid``, ``ft_in_data``
     - in
     - 1, 200
     - feedthrough input, west edge
   * - ``ft_out_valid``, ``ft_out_data``
     - out
     - 1, 200
     - buffered copy of the feedthrough input, east edge
   * - ``status``
     - out
     - 8
     - sticky flags: ``[0]`` slot, ``[1]`` special operand, ``[2]`` guard
       overflow (reserved, 0 in the base), ``[7:3]`` reserved (0)
   * - ``status_clear``
     - in
     - 8
     - one-cycle clear pulses for the same bits; ``[7:2]`` unread in the base

A token seen at the lane pins in cycle c gives ``rd_valid`` at the lane
outputs in cycle c + 7 for a ``READ``, and nothing on the bus otherwise. A
coefficient write and a beat's coefficient read use the bank's single port in
the same stage, so the hub never sends both to one bank in one slot. A
token in the same slot as a beat acts before the beat. A ``FILL`` reads the
spill SRAM 3 cycles earlier in the pipeline than a ``SPILL`` writes it, so the
hub issues no ``FILL`` in the three slots that follow a ``SPILL``.

``vmac_readout`` (``u_readout``):

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - clock; synchronous reset, active high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains
   * - ``lane0_valid`` to ``lane3_valid``, ``lane0_data`` to ``lane3_data``
     - in
     - 1, 200 each
     - the lane buses; lanes 0 and 1 enter on the west edge, 2 and 3 on the
       east edge, all in the same cycle
   * - ``tag_valid``, ``tag_channel``, ``tag_sop``, ``tag_eop``
     - in
     - 1, 8, 1, 1
     - one tag per ``READ`` token, in token order, sent when the token is
       issued; at most 16 tags wait for their lane data
   * - ``res_*``
     - 
     - 
     - the result stream ports of the block
   * - ``credit``
     - out
     - 1
     - one pulse for each result that leaves at the result port
   * - ``queue_level``
     - out
     - 8
     - results held in the readout

Lane data at the readout pins in cycle c gives ``res_valid`` at the pins in
cycle c + 7 when the queue is empty and ``res_ready`` is high. The hub starts
with 128 credits, takes one for each ``READ`` token and gets one back with
each ``credit`` pulse, so the readout never holds more than 128 results.

Hub rules
---------

The hub's queues hold 4 ``MAC`` commands, 4 ``LOAD`` commands and
``CONTEXTS`` tokens. Unknown opcodes are dropped in the command ingest, which
raises the error event, so the transport to the hub carries only decoded
commands (36 wires).

The hub decodes commands in order into three queues: ``MAC`` commands,
``LOAD`` commands and tokens (``READ``, ``CLEAR``, ``SPILL``, ``FILL``). Each
``LOAD`` records how many ``MAC`` commands on its bank came before it, each
``MAC`` how many ``LOAD`` commands on its bank came before it, and each token
how many ``MAC`` commands came before it. In every slot the hub issues at most
one beat, one token and one coefficient write:

- A token is issued once every ``MAC`` before it has issued its last beat in
  an earlier slot. A ``READ`` also needs a credit, and a ``FILL`` waits three
  slots after a ``SPILL``.
- A beat of the open ``MAC`` is issued unless an older token for the same slot
  is still waiting. A token issued in the same slot does not hold it.
- A ``MAC`` on bank b opens after the previous ``MAC`` has issued its last
  beat and every earlier ``LOAD`` on bank b has written its last word.
- A ``LOAD`` on bank b takes coefficient beats once the previous ``LOAD`` has
  finished and every earlier ``MAC`` on bank b has issued its last beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - per
     - count
     - power for IR
   * - coefficient banks
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - lane, ping-pong
     - 8
     - 4 mW
   * - spill memory
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - lane
     - 4
     - 6 mW
   * - result queue
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - readout
     - 1
     - 4 mW

Every view is a single typical corner, so the macros carry a 10% derate and
each figure that rests on them is an estimate. ``fakeram7_64x256`` ships no
model and ``fakeregfile_128x64`` ships one with the wrong ports, so we keep our
own models of both (and of ``fakeram_256x64``, whose stock model ORs a write
into the old word).

Clocks, resets and scan
-----------------------

- ``clk`` and ``reg_clk`` only. No generated clocks, and the clock runs during
  reset.
- Each reset pin passes a two-flop synchronizer in its own domain and a
  pipelined synchronous distribution, because no ASAP7 scan flop has an
  asynchronous reset. Data-path flops have no reset.
- The register crossing is a four-phase level handshake with held data. Only
  ``reg_rst_n`` drops an access. Through a core reset the ``reg_clk`` side
  keeps the request, lowers it while it sees the core in reset, raises it
  again afterwards, and acknowledges exactly once. After any reset the
  ``clk`` side acts only on a rising request. The minimum reset length of
  80 ns lets each side see the other's reset.
- One clock gate per context (ICG, test enable on ``scan_en``). The gate of
  context c is enabled by (beat accumulate enable and beat slot c) or (a
  token that writes c). OpenSTA passes no clock through an ICG whose test
  enable is held at 1, so the shift-mode constraints hold each gate's SE pin
  at 0, which opens it as the held 1 does on silicon.
- Scan chains: two per lane, two in the readout, one per clock domain in the
  top, each on its own ``scan_in``/``scan_out`` pair. No chain crosses a
  partition or a clock domain, and none ends on a synchronizer's first stage.
- Chains are stitched after global placement. In a partition, each chain
  takes an equal share of the flops from west to east, so that it starts and
  ends near its scan pins on the south edge, and runs through the flops of
  one clock gate after another: the ungated tree first, then the context
  gates by name. Each group snakes over the chain's region in columns sized
  to its own density (a group of n flops over an area A takes columns of
  sqrt(3 A / n), at least 6 um), and successive groups run in opposite
  directions. A hop therefore crosses from one gate's branch to another's
  only at a group boundary: 24 of a lane's 4,708 hops. A hop between two
  gates sees the clock derates on both unshared branches and needed a hold
  cell in nine of ten cases, against none between two flops of one leaf
  (run 022). The price is scan wire: 23.4 mm from flop to flop in a lane
  against 10.5 mm by location alone, on the same global placement. The top's
  own flops are ungated, one chain a clock, by location. A flop added by an
  ECO joins the chain just ahead of the nearest flop of its own clock gate.
- A scan hop between two flops of one clock group is repaired to a hold
  margin of 8 ps, after every other endpoint has been repaired to the
  flow's 10 ps. Among the lane's hops that ended within 15 ps of the margin
  at global route, the loss to extraction was 3.3 ps at the 1% tail and
  7.2 ps at worst (run 026, on the lane of run 025), and run 022 found a 1%
  tail of 4 to 5 ps over all hops, so 8 ps stays above both. Hops across
  two groups, the first hop of each chain and every hop in the top keep
  10 ps: their clock wire error on two unshared branches does not cancel,
  and the top's chains cross its tap groups by location.

Floorplan
---------

The block is a strip between the sample buffer (north) and vector memory
(south), neither of which moves. The neighbours fix the north and south edges,
not a height, so the partitions' height is chosen for the strip's aspect of
about 6:1. The strip is 648.9 x 109.0 um (5.95:1). From west to east:

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - west bay
     - 12
     - ``vmac_regs``, ``vmac_reset_sync``, ``vmac_cmd_ingest``, west-edge pins,
       the ties of ``u_lane0``'s unused feedthrough inputs
   * - ``u_lane0`` (R0)
     - 130.5
     - far lane
   * - channel
     - 10
     - repeaters
   * - ``u_lane1`` (R0)
     - 130.5
     - near lane
   * - channel
     - 10
     - repeaters (the hub stands in the corridor below)
   * - ``u_readout`` (R0)
     - 70.4
     - readout
   * - channel
     - 10
     - repeaters (the hub stands in the corridor below)
   * - ``u_lane2`` (MY)
     - 130.5
     - near lane
   * - channel
     - 10
     - repeaters
   * - ``u_lane3`` (MY)
     - 130.5
     - far lane
   * - east bay
     - 4
     - the ties of ``u_lane3``'s unused feedthrough inputs

Partitions are 92.88 um tall (344 rows). A 4 um north corridor holds the port
buffers of the north pins, and a 12.096 um south corridor holds the horizontal
top-level routes, because the top routes only M7 (vertical) over the
partitions. The corridor carries the clock trunk, resets, the command
transport, register and status traffic, scan and the broadcast, about 160
wires against about 330 usable tracks on M4 and M6. The far lanes' 200-bit
buses would not also fit, so they cross the near lanes through the lane
master's feedthrough.

Pins by edge: the sample and coefficient streams on the north edge (lane l's
data bits above lane l, the stream controls at mid-strip), the results on the
south edge below the readout, the command stream, register port, clocks,
resets and scan on the west edge, and none on the east edge.

The lane master has its readout to the east. The two coefficient banks sit at
the north-west, flush with the north edge, facing each other across a short
column of coefficient logic (one MY, one R0, since fakeram pins are on the
macro's left edge). The spill SRAM sits in the south-east corner with its pins
facing west to the contexts. Multipliers and aligners fill the west half,
pre-add and contexts the east half. The feedthrough enters on the west edge
and leaves on the east edge beside the lane's own bus, with the bus pins
spread from 49.5 um (above the spill SRAM and its halo) to 92.4 um. The
lane's own bus and the feedthrough's input are on M6 and the feedthrough's
output on M4, since M6 clear of the straps has room for only about 285 of
the east edge's 402 pins. The
broadcast, clock, reset, scan and status pins are on the south edge. Lanes 2
and 3 are placed MY, so their buses face the readout. The readout takes 400
bus inputs on each side edge, and its result queue sits at its south edge
beside the result pins.

Derived sizes:

- The outline comes from the frozen RTL's netlist at the starting
  utilizations, with every flop counted at its scan twin's size. The lane has
  3,867 um2 of cells and 3,401 um2 of SRAMs with their halos. At 45% over a
  core of 92.34 um (the die less one row at each edge) that is 130.5 um
  (302 steps of 0.432 um), or 12,117 um2. The readout has 2,904 um2 of cells
  and 376 um2 for its register file and halo, which at 48% gives 70.4 um
  (163 steps), or 6,540 um2.
- The strip is 12 + 4 + 4 x 130.464 + 70.416 + 4 x 10 um wide (the bays, the
  partitions and the channels), plus up to a track and a half for each
  partition to land on the M5 grid, which rounds up to 648.864 um. Up to
  release 1.2 the west bay was 16 um and there was no east bay; the bays
  now share those 16 um, so the outline is unchanged and every partition
  stands 4.032 um (84 M5 tracks, 63 M7 tracks) further west: ``u_lane0`` at
  x = 12.000 um, ``u_lane3``'s outer edge at 644.424 um. The west bay held
  222 um2 of cells in 16 um (13%, run 041).
- Bays. The far lanes' unused feedthrough inputs (``ft_in_data`` and
  ``ft_in_valid``, 201 pins a lane, on M6 from 62.16 to 104.40 um) face the
  strip's outer edges, and each needs a tie beside it. Past the 1.08 um macro
  halo the east bay has 58 whole sites of rows (645.516 to 648.648 um), 54
  between the end cells, and the west bay 198 (0.216 to 10.908 um). Until
  release 1.2 ``u_lane3``'s outer edge was the core's edge, with no row
  beside it. Its ties stood in the north-east corner, and their extracted
  nets reached 10.8 kohm and 64 fF of wire, which gave up to 5.05 ns of slew
  at SS on 110 pins (run 041). ``u_lane0``'s ties stood beside their pins
  in the west bay, and none of its pins failed.
- Ties. Synthesis ties every constant to one cell. Placement gives each run
  of at most 8 pins of one partition edge, within 4 um of each other along
  it, a tie of its own on the first free site beside the run's middle, past
  the halo and nearest to the edge, and keeps it FIRM, so that legal
  placement works round it. No tie stands in a channel: the lanes' unused
  status clears (6 a lane, on the south edge) get ties in the south
  corridor.
- The bound of 8. Sign-off sees each feedthrough input as its view's pin
  capacitance, which lumps the lane's wire behind the pin (1.0 to 34.6 fF,
  13.6 fF on average), so a run of 8 pins loads its tie with up to 164 fF.
  Between the tie and the pins lie the via stack from M1 to M6 (about
  75 ohm) and a few micrometres of M5 and M6 (about 35 ohm). The slew at SS
  is then about 2.2 R C = 2.2 x 110 ohm x 164 fF = 40 ps, against pin limits
  of 155 to 320 ps at SS. Since the pins carry nearly all the capacitance,
  the slew grows about in proportion to the number of pins: 8 keeps the
  worst run near a quarter of the lowest limit, where 16 would reach half.
  Shorter nets are also weaker victims of coupling. The routed figures are
  in the run record (run 042).
- The first outline, at 82.08 um from an early area estimate, made the lane
  147.7 um wide and the strip 7.4:1 (run 011).
- Widths are whole multiples of 0.432 um (whole sites and whole M5 tracks).
  The south corridor is 12.096 um (63 M4 and M6 pitches of 0.192 um), which
  puts the partitions' bottom edges on the row grid and on both track grids,
  so the partition height need only be whole rows. The nearest height that
  is also whole pitches, 95.04 um, would give 5.7:1.

Timing budgets
--------------

- Every partition port is registered inside its partition, except the
  feedthrough. A partition's internal segment gets at most 30% of the period
  (305 ps) on each side. The top route between two partitions then keeps
  1017 - 2 x 305 - 30 (uncertainty) - about 50 (5% OCV on the unshared clock
  latency) = about 330 ps, enough for 250 um of buffered wire at SS.
- The feedthrough path (far lane register, near lane feedthrough, readout
  register) is budgeted as a whole: 35% in and 35% out at the lane's
  feedthrough ports leave 275 ps for the crossing of the 130.5 um near lane
  after the 30 ps uncertainty. The whole path is checked by flat timing.
- Top port budgets count from the mean clock arrival at the port registers,
  so the clock tree's latency is part of the budget and the port registers
  must sit near that mean. The tree is balanced to one insertion-delay
  target, with the partitions' trees built to the same target.
- The register crossing and the two reset inputs are bounded by
  ``set_max_delay -ignore_clock_latency``, with their hold checks removed:
  1 ns from ``reg_clk`` to ``clk``, because the core samples the held fields
  two ``clk`` edges after the request can first be caught, and 2 ns from
  ``clk`` to ``reg_clk`` and from the reset pins. There are no clock groups
  and no other false paths.
- Lane status, clears, the queue level and the counter pulses cross up to
  550 um of the strip, so each passes one corridor register for every 250 um.
- Scan ports have 2 ns input and output delays on the shift clocks.
- Minimum input budgets. A partition input is given a minimum input delay
  from the fastest launch that can drive it in the strip, less the derates
  on the top's unshared clock branches and a margin of 5 ps. Where no such
  bound is derived it stays at 0 ps from the mean clock arrival, and the
  partition adds all the hold delay itself. The figures below come from the
  lane and the top of run 025 at FF, timed with the early derate (run 026).

  - The readout's lane buses (``lane*_data``, ``lane*_valid``) are driven only
    by the lanes' output registers: lanes 1 and 2 directly, lanes 0 and 3
    through the feedthrough of lane 1 or 2. A lane's outputs leave its clock
    pin no earlier than 153.5 ps (``rd_valid``) and 156.9 ps (``rd_data``),
    which is 30.0 and 33.4 ps after its mean arrival of 123.5 ps. The
    feedthrough takes at least 29.8 ps more.
  - The top's clock branches to a lane's pin and to the readout's pin part
    after ``clkbuf_trunk_u_readout_5``, and each is 103 to 111 ps long. The
    5% early and late derates on them cost 10.5 ps for lanes 1 and 2 and
    11 ps for lanes 0 and 3.
  - The near buses (``lane1_*``, ``lane2_*``) therefore get 30.0 - 10.5 - 5
    = 14.5 ps, taken as 14 ps, and the far buses (``lane0_*``, ``lane3_*``)
    30.0 + 29.8 - 11 - 5 = 43.8 ps, taken as 40 ps. The top's wire, and the
    lanes' flops arriving 13 to 22 ps after the readout's at FF in run 025,
    only add to that and are not counted.
  - The lanes' ``bc_*`` inputs come from the top's corridor registers, whose
    clock at FF arrives up to 17 ps before a lane's mean, about as much as
    their clock-to-output. ``cof_data`` and ``smp_data`` come straight from
    the strip's ports, whose own minimum budget is 0 ps. A lane's ``ft_in_*``
    feeds no register in the lane. These, the readout's ``tag_*`` inputs
    and every reset, scan and ready input keep 0 ps.

  The top times the lane buses' hold with the lanes' early clock-to-output
  at TT and FF (see Timing models). Flat timing at every corner in both
  modes times the whole path, so a budget that a rebuilt lane or top tree
  breaks shows there.
- Vt: LVT for flops and clock buffers, SLVT for critical logic only, at most
  32% of cells.

Timing models
-------------

Every level ships Liberty models that carry its sign-off conditions: the 5%
early and late derates on cells and nets, and 10% on the SRAMs, each in the
sense of its check. We write them with our own writer on OpenSTA, because
``write_timing_model`` sets the constraints' derates aside while it times the
level, keeps one clock-to-output, the late one, for both analyses, and times
every check at an ideal clock and data slew. At FF the lane's ``smp_data[8]``
gets a hold arc of 70.7 ps from it, where the lane with its derates needs
81.4 ps at 5 ps of clock and data slew, and 78.1 ps at the slews that it sees
in the strip (4 and 18 ps).

- The writer loads one corner (its Liberty, the level's netlist and
  extraction, the mode's constraints with their derates), each corner and
  mode in a session of its own: with several corners loaded, OpenSTA can
  give the fast view the slow corner's delays and hide hold misses at the
  level above. It sets every
  port's delay to 0 against its clock, with no clock uncertainty. At each
  point of the tables it reads every port's setup and hold slack.
- A setup constraint is the period less the setup slack (late data, early
  clock), a hold constraint the negated hold slack (early data, late clock).
  A clock-to-output or feedthrough delay is the period less the output's
  setup slack in the late view and the output's hold slack in the early
  view. ``write_timing_model`` gives only the structure: which port has
  which arc against which clock, and each pin's capacitance.
- Checks are tables over the clock pin's slew (2, 15 and 60 ps) and the data
  slew (5 to 320 ps). Delays and output slews are tables over the clock
  pin's or the input's slew and the load (1.44 to 92.16 fF).
- Every input carries a ``max_transition`` of 320 ps, the cells' limit, less
  the slew that the level's own wire adds to its first cells, so the top
  repairs and checks the slew at a partition's pins as it does at its own
  cells. The early views give an input the capacitance of its cells' pins
  alone, the late views that of its whole net.
- A partition's models come from its final database. The top's come from
  the flat layout of every level, as flat timing reads it, so the
  partitions' own derates enter the top's arcs as they do on the layout.
  The top's resets are bounded only by ``set_max_delay``, which a Liberty
  check can't carry, so its models give them no arc and the integration
  note gives the bound.
- For integration each level has a late and an early view per corner and
  mode. They carry the same checks, and the late view serves setup, the
  early view hold. In the lane at FF the early clock-to-output is 10 to 14%
  below the late one, more than the 9.5% that the derates alone give, since
  the slews along the path differ too.
- The top's flow and sign-off read one view per corner for both modes. It
  takes, arc by arc, the larger constraint of either mode, with the late
  delays at SS, where setup binds, and the early delays at TT and FF, where
  hold binds. Sign-off times the other sense from the same view with an
  instance derate on the partitions: 0.80 early at SS and 1.25 late at TT
  and FF. The writer fails a view whose own early and late delays lie beyond
  these bounds. The partitions' lie between 0.829 (the readout's
  ``queue_level`` at SS) and 1.207. The flow, whose
  sessions hold SS and FF together, sets 1.0 and repairs setup at SS and
  hold at FF on the exact sense.
- The views carry their derates, so apart from that conversion the top sets
  1.0 on the partition instances' cell delays and the SoC sets 1.0 on the
  ``vmac`` instance. Each derate is then counted once.
- Port budgets count from the mean clock arrival at the registers that a
  level's timing sees. With the partitions as views, the top's sign-off
  counts only the top's registers, whose mean at SS lies 7.2 ps after that
  of every register in flat timing, so its hold figures at the stream pins
  read that much better than flat timing's. Flat timing is the check.
- A load set after the first timing update drops the port net's parasitics
  in OpenSTA until they are read again, so the writer reads the extraction
  again after each load of the tables.
- Left out: the SRAMs have a typical view only, and the kit has one set of
  extraction rules, so one extraction serves every corner. The clock tree
  path arcs that CTS reads are ``write_timing_model``'s, scaled by the
  derates, and no timing reads them.

Power grid
----------

Partitions carry M1 rails with M5/M6 straps and supply pins on M6. The top
adds M7 straps over everything and an M8/M9 mesh with supply pins on M9. The
static IR limit of 2.5% is shared as 0.5% in each partition and 2.0% in the
top, because the drops add. A lane runs at about 2 W/mm2, of which its SRAMs
give 1.16 W/mm2 on average (4 mW per coefficient bank, 6 mW per spill SRAM)
and 5.7 W/mm2 over a coefficient bank, so the top's mesh carries most of the
drop.

Sign-off's solver takes each partition as one load, whose current enters at
the middle of every M6 supply pin, that is, on the partition's centre
column. A lane draws 46.9 mA at TT (32.8 mW at 0.7 V), about 2.8 mA on each of
its 17 VDD pins, and an M6 pin has 1.32 ohm/um. A centre 5 um from the nearest
M7 strap therefore costs about 10 mV of the top's 14 mV, and straps elsewhere
over a partition carry little of its current. In run 013 (82 um partitions,
M8 at a 21.6 um pitch) the worst drop, 20.8 mV (2.98%), split into 11.1 mV in
the M6 pins, 7.2 mV in M7 and 2.0 mV in M8. The top's grid therefore stacks
V6, V7 and V8 on each centre column:

- M7 pairs on the M7 track grid (0.064 um, from x = 0.016 um), VSS west of
  VDD: a pitch of 157 tracks (10.048 um), each strap and its gap 4 tracks
  (0.16 um and 0.096 um), and the first VSS strap centred on track 102
  (6.544 um, an offset of 6.328 um from the core's edge; track 8, 0.528 um,
  until release 1.2, when the partitions stood 63 tracks further east).
  Every strap is centred on a track. Beside a wire wider than 0.033 um the
  layer needs 0.072 um of space, so each pair blocks 9 of its 157 tracks
  (5.7%), the one between its straps included. The pairs' centres lie within
  0.224 um of the partition centres (77.232, 217.728, 328.200, 438.696 and
  579.192 um), so a pair stands on each centre. The same pitch also puts a
  pair in the west bay and in every channel, where the top's rails need
  them. The east bay's rows lie east of the last pair (639.568 um), so one
  more pair stands over them, its VSS strap on track 10108 (646.928 um).
- M8 pairs at 5.4 um, the partitions' pin pitch, placed from the partitions'
  edge at 12.096 um, so that every pin row up to the top one lies within
  1.1 um of an M8 strap of its net. Each strap ends 0.308 um short of its pin
  row, the least that 1.0 um between two 1.6 um straps allows.
- M9 pairs at 10.04 um, centred on the partition centres (the first VSS
  strap 5.416 um from the core's edge, 4.032 um west of its 1.2 place).

M8 and M9 carry no signals. M7 is the top's only signal layer over the
partitions, so its straps are 0.16 um wide, 3.2% of the layer. The next
narrower width that the layer allows, 0.032 um, puts the top over 1.6% in the
estimate below. The pitch and offsets follow from the partition widths and the
channel, and must be derived again when either changes.

``make ir-top`` estimates the top's drop on its floorplan, with each
partition's power at TT from its sign-off runs (010, 011), the top's own cells
at 10 mW spread over its rows, and the M9 supply pins as the sources. On the
outline of run 013 it came within 0.04 mV of that run's sign-off figure on
every partition. At the new outline it gives 0.73% on VDD and 0.83% on VSS
(run 017). It names the worst point and the layers and vias along the path
that feeds it, and fails above the top's 2.0%.

Spare cells
-----------

Every master carries spare cells from placement on, so that a late fix can be
made on the metal layers alone, with every cell where it stands. The RTL knows
nothing of them. The flow adds them after scan stitching (and, in the top,
after the partitions' ties), in groups.

The mix follows the function histogram of the 1.3 netlists (run 044). A
lane's placed cells are 18% scan flops, 12% NAND2, 11% OA21, 9% buffers, 5%
OAI22, 5% inverters and 1% delay cells, the readout's much the same, and the
top's 18% scan flops, 15% buffers, 11% inverters, 10% NAND2 and 6% delay
cells. An AND-OR or OR-AND gate is made of an AOI or OAI and an inverter, and
a wider gate of two NAND or NOR stages. A delay cell is in every group, since
a new path from an input port or a short register-to-register hop can miss
hold, and a metal-only change has no other way to add delay. A whole group
holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - tied inputs
     - use
   * - ``SDFHx1_ASAP7_75t_L``
     - 1 for each ungated clock with a flop within 20 um
     - D
     - a new register, the level's own flop
   * - ``INVx1_ASAP7_75t_L``
     - 1
     - 1
     - inversion, an AND-OR with an AOI
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 4
     - AND, wide AND in two stages
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 2
     - OR, a zero test
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 3
     - AND-OR
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 3
     - OR-AND
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 1
     - a long wire, a load that the rewired gate can't drive
   * - ``HB4xp67_ASAP7_75t_L``
     - 1
     - 1
     - hold delay (about 30 ps at FF, 78 ps at SS)
   * - ``TIELOx1_ASAP7_75t_L``
     - 2, or 3 with two flops
     - none
     - holds the inputs, at most 8 each

A repeater group holds one ``BUFx4``, two inverters, one NAND2, one NOR2, one
delay cell and one tie (7 cells). Every input but a flop's clock, scan input
and scan enable sits on a tie of its group, at most 8 inputs a tie, the bound
that the top's ties keep. Outputs are open. Every spare stands FIRM from its
first placement, in whitespace beside its anchor (global placement's cells
keep their places), so that legalization, the tree, repair and the functional
ECOs place their cells round it. The gates, delay cells and ties are
dont_touch, so that repair neither sizes nor buffers them and the ECOs' sweep
of dead gates passes them over. Names are ``spare_<group>_<cell>_<copy>`` and
``spare_<group>_tie_<n>``, with tie nets ``spare_<group>_tie_net_<n>``. A
spare is free while every input but its clock and scan pins is on such a tie
net. Once a change joins it to the logic it is a cell like any other: the
functional ECO script then reads it as part of the function, and no later
change takes it again.

Reach
~~~~~

The reach is the farthest that any placed cell of a region stands from the
centre of a group, Manhattan. It is a density choice: at 16 um over a
partition's rows the cover below takes about 1.8% of its placed cells. What a
fix at that reach costs sets which paths a metal-only fix may touch.

.. list-table:: Spare groups on the 1.3 global placements
   :header-rows: 1

   * - level
     - whole groups
     - repeater groups
     - spare cells
     - cells of global placement
   * - ``vmac_lane``
     - 44
     - 0
     - 482
     - 24,273
   * - ``vmac_readout``
     - 32
     - 0
     - 352
     - 18,709
   * - ``vmac``
     - 15 (9 in the west bay)
     - 11
     - 249
     - 7,183

The shares of the final placed cells are in the run records. The top's is
above 2% (about 2.9%), because its regions are strips 3 to 12 um wide, whose
groups cover little area each.

At SS an x1 gate's delay grows by 5.1 ps a femtofarad and ``BUFx4``'s by
1.25 ps (LVT, 30 ps input slew), and the flow's signal wire is 0.173 fF and
32.3 ohm a micron. A wire of L um therefore costs an x1 driver 0.88 L ps plus
0.0028 L^2 ps of its own delay, and costs a ``BUFx4`` 0.22 L ps plus the
same. A spare joined between a driver and a load adds at least two such
wires and its own delay (12 to 18 ps for an x1 gate at SS), and the wires
add up to at least the driver's distance from the load, which the reach does
not bound. At the partitions' reach two 16 um wires cost 29.6 ps with x1
drivers, against the 24.8 ps (lane) and 44.5 ps (readout) that the levels
keep at SS (run 044). So a metal-only fix may touch a path whose slack at SS
exceeds the wires, gates and delay cells that it adds, and whose hold at FF
keeps the flow's 10 ps margin. The rest, the lane's accumulate loop
(+25.1 ps) among them, take a functional ECO.

- In each partition every placed cell is within 16 um of a group's centre.
- In the top, the west bay (register port, command ingest, reset
  synchronizers) keeps the partitions' 16 um. The hub's stretch of the south
  corridor (the readout's width and ``hub_reach`` beyond each side), whose
  gates keep at least 50 ps more than the west bay's worst path in the flow's
  timing of the 1.3 layout, keeps 25 um (two wires with x1 drivers 47.5 ps).
- The rest of the south corridor, the north corridor, the channels and the
  east bay hold only repeaters, hold cells, port buffers and relay registers.
  Their groups are repeater groups at a reach of 80 um, where a fix drives the
  far wire from the group's ``BUFx4`` and the near one from a repeater: two
  80 um wires cost up to 70 ps with their own delay, 100 ps with the buffer
  and one gate, against at least 92 ps of setup on the corridor's repeaters
  in the flow's timing of the 1.3 layout (237 ps in the channels, 285 ps in
  the north corridor). A fix there is mostly a repeater's rewiring.

The top's regions follow its partitions' boxes and halos, as the placement
regions do. Repair, the tree and the ECOs place cells anywhere on the rows,
so the groups cover the rows themselves, sampled 1 um apart on every fourth
row (each sample within 1.1 um of every site near it, and kept that far
inside the reach). The groups go in by a greedy set cover: each stands at
the sample that brings the most uncovered samples within their reach, less
1.3 um for the group's own spread about its anchor. A cell of global
placement still beyond its reach gets a group of its own. ``flow/spares.py``
prints the groups and fails if a cell of global placement is beyond its
reach. ``flow/spares.py LEVEL ODB`` repeats the cover on any layout, the final
one included, which ``make signoff`` checks.

Spare flops
~~~~~~~~~~~

A spare flop is clocked and scanned from the start. Its clock pin joins the
ungated clock of the flops nearest it (``clk`` in the partitions, ``clk`` or
``reg_clk`` in the top), before the tree is built, so the tree balances it
like any sink and a fix never touches a clock net. A group gets a flop for a
clock only where a flop of that clock stands within 20 um, the distance that
the functional ECOs keep between a new flop and its leaf, so the channels
and corridors beyond the west bay and the hub get none. The flop joins its
clock's scan chain at the hop between two flops of that clock that costs the
least wire, so a fix that uses it loses no scan coverage and leaves the
chains as they are. Its D input is tied low and its output drives only the
next scan input. The flop is not dont_touch, since the tree builder stops on
a dont_touch sink. A functional ECO's new flop goes into the chain ahead of
the nearest start flop, which can be a spare.

What sign-off sees:

- ``structure``: the gates' outputs are unconnected and the flops' outputs
  feed a scan input, so no net is undriven and none has two drivers. A gate
  whose inputs are all tied has a constant output with no load.
- ``equiv``: the spare flops are registers that the RTL lacks, with a
  constant next state in functional mode (scan enable held low). They reach
  no output there.
- ``frozen``: in a metal-only change, ``base_layers`` compares the cells and
  their places, fill included, so rewiring a spare counts as no cell
  changed. The two functional ECOs place their own cells round the spares and
  keep ``placement``.

Each of the three is tried on a trial build with ``signoff run --only``
before the closing run.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only revision starts from the ECO revision's routed top, after guard
overflow, and is patched like a functional ECO from its synthesized netlist,
but its cones are mapped onto free spares. The changed registers' fan-in cones
are mapped to the spares' NAND2, NOR2, AOI21, OAI21 and inverter (Yosys and
ABC), each gate to the nearest free spare of its kind, and a new register to
the nearest free spare flop on a leaf of its clock. Where two start nets hold
the same function, the one that an input port drives directly is passed
over, so that a new path keeps the port's hold delay cells. Hold is judged
on the extracted routes, since without wires a new path reads too little hold
and too much setup: a changed input under the flow's 10 ps margin at FF gets
the nearest free spare delay cell in front of it and is routed again, in
rounds, and the stage fails if a changed input misses setup before the route,
or setup or hold on the routed wires. The gates that only fed the old function stay in
place, unloaded. The touched nets are routed again from new guides, the
router may move wires beside them, and the fill is left alone. The stage
fails if any cell was added, removed, moved or resized, or an antenna rule
broken, since a diode is a cell.

Late changes designed in
------------------------

- Blanked samples: ``smp_channel[7]`` reaches the hub and is unread in the
  base. The hub's per-beat accumulate enable (``bc_mac_acc``) drives both the
  lane adder write and the context clock gate, so the change is confined to
  the top.
- Guard overflow: each lane has a reserved status bit and clear bit, tied off
  in the base, and ``ERRORS[11:8]`` is reserved for the flag. The overflow test
  is (acc[99] xor sum[99]) and (acc[99] xor acc[98]) per component, on nets
  that already exist, qualified by that context's beat write enable, so that
  blanked beats and empty slots never set it. The test is made one cycle
  after the add, from registered copies of sum[99], acc[99] and the qualified
  (acc[99] xor acc[98]), because the accumulate loop has no slack for four
  more gates. That is about 6 flops and 10 gates a lane.
- Blanked samples in the ECO: synthesis removes the unread channel bit, so
  the ECO adds the bit's input register and a column of the hub's sample
  FIFO. Synthesis would also merge the hub's ``bc_mac_acc`` flop with the
  equal ``bc_mac_valid`` and ``beat_issued`` flops, so its keep list holds the
  three apart, and the ECO gates ``bc_mac_acc`` alone with the mark. That is
  planned at about 10 flops and 50 cells, within the 300 cells allowed.
- Whitespace at 45% and 48%, scan chains that a new flop can join just ahead
  of the nearest flop of its own clock gate, and clock leaves that can take
  one more sink.

Verification
------------

- A Python reference model, bit-exact, writes the test cases and their
  expected results into the case folders. The self-checking top-level
  testbench is written from this specification, not from the RTL.
- The testbench runs are the sustained workload (figures ``macs_per_cycle``,
  ``results_per_cycle`` and ``readout_latency_cycles``, and the activity for
  power), random mixtures with gaps and backpressure on every stream, the
  result queue filled under backpressure, tokens in empty slots, spill and
  fill, error cases, latency bursts, each reset alone and both together, and
  the registers.
- The partitions are tested where they stand, by the top-level testbench.
- Our own scripts cover what the sign-off command does not measure: scan
  shift through every chain, a four-state reset simulation, flat timing across
  the levels, utilization, channel widths, Vt mix, pin sides and routing
  layers, the readout latency, and the sum of the levels' IR drops.

RTL freeze
----------

The RTL is frozen at commit 179cdb1. Later RTL changes need a reason from a
report, a review or a failing test, and are made as ECOs once the netlist is
frozen. At the starting utilizations of 45% (lane) and 48% (readout) the
outlines of the frozen RTL's netlist are (run 015):

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um2)
   * - ``vmac_lane`` (4 copies)
     - 130.464
     - 92.880
     - 12,117
   * - ``vmac_readout``
     - 70.416
     - 92.880
     - 6,540
   * - ``vmac`` (top, the whole strip)
     - 648.864
     - 108.976
     - 70,711
