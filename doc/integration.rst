Clevedon-VMAC integration
=========================

Clevedon-VMAC is delivered as one hard block, ``vmac``, a strip of
648.864 x 108.976 um (5.95:1) that sits between the sample buffer to the
north and vector memory to the south. It contains four lane partitions
(``vmac_lane``, 130.464 x 92.88 um each) and a readout partition
(``vmac_readout``, 70.416 x 92.88 um) under a top level, with 13 SRAMs, in
ASAP7 at 983.04 MHz at SS. The block ships in two revisions, the base and
the ECO revision, with the same outline and pins. The ports and their
behaviour are specified in the interface note (Clevedon-VMAC interface).

The release notes (Clevedon-VMAC releases) say which levels of each
revision are signed off with the release bars, name the commit and the run
that gave the figures, and list the weaknesses that fail no check.

Placement
---------

The block is placed R0, with its north edge against the sample buffer. Its
abstract blocks every layer from M1 to M9 over the whole outline, so chip
routes go around it. Inside, from west to east:

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - west bay
     - 12
     - register port, reset synchronizers, command ingest, west-edge pins,
       ties of ``u_lane0``'s unused inputs
   * - ``u_lane0`` (R0)
     - 130.464
     - far lane
   * - channel
     - 10
     - top logic
   * - ``u_lane1`` (R0)
     - 130.464
     - near lane
   * - channel
     - 10
     - hub
   * - ``u_readout`` (R0)
     - 70.416
     - readout, result queue at its south edge
   * - channel
     - 10
     - hub
   * - ``u_lane2`` (MY)
     - 130.464
     - near lane
   * - channel
     - 10
     - top logic
   * - ``u_lane3`` (MY)
     - 130.464
     - far lane
   * - east bay
     - 4
     - ties of ``u_lane3``'s unused inputs

The partitions stand on a 12.096 um south corridor, which carries the top's
horizontal routes, and under a 4 um north corridor for the port buffers of
the north pins.

Release 1.3 keeps the outline and moves every partition 4.032 um west, out
of a west bay of 16 um, so that ``u_lane3``'s outer edge has rows of the
top beside it for its ties. In ``vmac.lef`` the outline, the west-edge pins
and the pins' layers and sizes are unchanged. The north and south pins
follow the partitions' pins, so each stands 4.032 um further west than in
release 1.2, and so do the M9 supply pins. A chip floorplan made with the
1.2 abstract keeps its placement and routes again to those pins.

Pins
----

Signal pins are 0.15 um deep, at the layer's minimum width, and at least two
tracks apart. The abstract gives every pin's position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position
   * - north
     - M5
     - ``smp_data[127:0]``, ``cof_data[127:0]``
     - bits ``[32l+31:32l]`` straight above lane l's own pins
   * - north
     - M5
     - ``smp_valid``, ``smp_ready``, ``smp_sop``, ``smp_eop``,
       ``smp_channel[7:0]``, ``cof_valid``, ``cof_ready``, ``cof_sop``,
       ``cof_eop``, ``cof_channel[7:0]``
     - above the readout, 1.08 um inside its edges
   * - south
     - M5
     - ``res_valid``, ``res_ready``, ``res_sop``, ``res_eop``,
       ``res_channel[7:0]``, ``res_data[63:0]``
     - straight below the readout's result pins
   * - west
     - M4
     - from south to north: ``scan_out[11:0]``, ``scan_in[11:0]``,
       ``scan_en``, ``reg_rdata[31:0]``, ``reg_ack``, ``reg_wdata[31:0]``,
       ``reg_addr[11:0]``, ``reg_we``, ``reg_req``, ``reg_rst_n``,
       ``reg_clk``, ``rst_n``, ``clk``, ``cmd_channel[7:0]``, ``cmd_eop``,
       ``cmd_sop``, ``cmd_data[63:0]``, ``cmd_ready``, ``cmd_valid``
     - spread from 4 to 105 um above the south edge, bit 0 of each bus first
   * - east
     -
     - none
     -

That is 280 pins on the north edge, 76 on the south edge and 184 on the west
edge. The ECOs add no port.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 only. They are the vertical straps of the
top's M8/M9 mesh, 1.6 um wide, with a ``VDD``/``VSS`` pair every 10.04 um
along the strip (one pair centred on each partition), and reach over the
full height of the core. The block's IR
figures assume that every strap is fed at its pin, so the chip grid must
connect to each one.

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps
     - supply pins
   * - ``vmac``
     - M1, M2
     - M7 (0.16 um, pitch 10.048 um on the M7 track grid), M8 (1.6 um,
       pitch 5.4 um), M9 (1.6 um, pitch 10.04 um)
     - M9
   * - ``vmac_lane``, ``vmac_readout``
     - M1, M2
     - M5 (0.12 um, pitch 1.8 um, 1.35 um over the SRAMs), M6 (0.288 um,
       pitch 5.4 um)
     - M6, joined from the top's M7

The specification's static IR limit of 2.5% is shared as 2.0% in the top,
counted from its M9 pins, and 0.5% in each partition, counted from its M6
pins. The drop of the chip grid up to the M9 pins is outside this budget.
The IR analysis takes the SRAM power estimates of 4 mW per coefficient bank (``fakeram_256x64``), 6 mW per
spill SRAM (``fakeram7_64x256``) and 4 mW for the result queue
(``fakeregfile_128x64``).

Signal routing in the top uses M2 to M7, and M8 and M9 carry supply only.
The partitions route M2 to M6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - uncertainty
   * - ``clk``
     - 1017.25 ps (983.04 MHz)
     - 10000 ps
     - setup 30 ps, hold 8 ps
   * - ``reg_clk``
     - 10000 ps (100 MHz), asynchronous to ``clk``
     - 10000 ps
     - setup 30 ps, hold 8 ps

There are no generated clocks. Both clocks must run while either reset is
low. Either clock may stop while both resets are high; a register access then
completes once both run. Every clock tree is inside the block, and the timing models time every
arc from the ``clk`` and ``reg_clk`` pins through it, so the chip adds only
its own latency up to the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - synchronized on
     - minimum length
   * - ``rst_n``
     - low
     - ``clk`` and ``reg_clk``
     - 80 ns
   * - ``reg_rst_n``
     - low
     - ``reg_clk`` and ``clk``
     - 80 ns

Both resets are asynchronous at the pins and enter two-flop synchronizers.
The constraints bound the wire from each reset pin to the first synchronizer
stages at 2 ns and remove its hold check. The register crossing inside the
block is bounded the same way, at 1 ns from ``reg_clk`` to ``clk`` and 2 ns
from ``clk`` to ``reg_clk``.

Port budgets
------------

Each delay below is the time that the chip may take outside the block. It is
counted from the mean clock arrival at the registers of the level (for the
top, its own registers, not those of the partitions). The constraints express
this with ``-reference_pin`` on the clock pin of the register nearest that
mean at both SS and FF. Every minimum is 0 ps. Sign-off requires the
registers on port paths to lie within 50.9 ps (5% of the period) of the mean
at every corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode (ps)
     - shift mode (ps)
   * - ``smp_*``, ``cof_*``
     - ``clk``
     - 400
     - 400
   * - ``cmd_*``
     - ``clk``
     - 530
     - 530
   * - ``res_*``
     - ``clk``
     - 440
     - 440
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 4500
     - 4500
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk``
     - 203.45
     - 2000
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - 2000
     - 2000

The partitions' views come from their own constraints, whose minimum input
delays are also 0 ps except on the readout's lane buses: 14 ps on ``lane1_*``
and ``lane2_*`` and 40 ps on ``lane0_*`` and ``lane3_*``, derived from the
lanes' earliest outputs in this strip (Clevedon-VMAC design plan, Timing
budgets). A partition view used outside this strip must be timed again.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF. ``scan_en`` is held at 0 in the functional mode and at 1 in the shift
mode by case analysis, so no path from it is timed and it must be static in
each mode. ``scan_en`` also drives the test enable (SE) of every context
clock gate in the lanes, an ``ICGx2_ASAP7_75t_L``, and OpenSTA passes no
rising clock edge through such a gate whose SE is held at 1. The shift mode
therefore also holds SE at 0 on each clock gate's own pin, which opens the
gate in the timer as the held 1 does on silicon, so that every register is
clocked and the context registers' paths, their scan hops among them, are
timed. The lane's constraints do so in the lane; the top's do so wherever the
lanes are read as netlists (flat timing, the top's model writer), and read
through the lanes' views they find no gate, since the views already carry
those registers' arcs.

The partitions keep 30% of the period (305 ps) on each side of every port,
so their constraints give 712.075 ps outside. The lane's feedthrough
(``ft_in_*`` to ``ft_out_*``) has no register and gets 356.0375 ps on each
side. These figures matter only to a user of the partition views.

Scan
----

There are twelve chains, each on its own pin pair. They shift with
``scan_en`` high and both clocks at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out`` bits
     - flops
     - clock
   * - 0, 1
     - ``[1:0]``
     - ``u_lane0``
     - ``clk``
   * - 2, 3
     - ``[3:2]``
     - ``u_lane1``
     - ``clk``
   * - 4, 5
     - ``[5:4]``
     - ``u_lane2``
     - ``clk``
   * - 6, 7
     - ``[7:6]``
     - ``u_lane3``
     - ``clk``
   * - 8, 9
     - ``[9:8]``
     - ``u_readout``
     - ``clk``
   * - 10
     - ``[10]``
     - the top's own flops on ``clk``
     - ``clk``
   * - 11
     - ``[11]``
     - the top's own flops on ``reg_clk``
     - ``reg_clk``

No chain crosses a partition or a clock domain. The context clock gates take
their test enable from ``scan_en``, which opens them while the chains shift;
a timer that holds ``scan_en`` at 1 must hold each gate's SE pin at 0, as the
shift-mode constraints do (Port budgets). The scan flops have only an inverted
output, so a chain may invert its data. Chain lengths and polarities follow
the final layout of each revision and are reported by ``make scan-sim-vmac
SCAN_STAGE=6_final``.

Hand-off views
--------------

``make handoff`` writes every view of the three revisions from the final
databases into ``build/handoff/REVISION/LEVEL/``, for the revisions ``base``,
``eco`` and ``metal`` and the levels ``vmac_lane``, ``vmac_readout`` and
``vmac``. ``HANDOFF_REVISIONS`` selects revisions. The folders of the final
databases are the make variables ``HANDOFF_FINAL_base`` (``build``),
``HANDOFF_FINAL_eco`` (``build/eco/guard_overflow``) and
``HANDOFF_FINAL_metal`` (``build/eco/nop_opcode``). The ECO revision takes
its readout from the base (``HANDOFF_FINAL_eco_vmac_readout``), and the
metal-only revision its lane from the ECO revision and its readout from the
base. A view is written again when the content of its inputs changes, and a
missing database fails the target.

Every level holds spare cells, named ``spare_<group>_<cell>_<copy>`` with
their ties ``spare_<group>_tie_<n>`` (Clevedon-VMAC design plan, Spare
cells). They are in the netlist, the GDS and the abstract like any cell. A
free spare's inputs are tied low and its output is open, and a spare flop is
on a clock leaf and in its scan chain with its D input tied low, so it
shifts like any flop and captures 0. A netlist reader that removes
unloaded logic must keep them, and the SoC's own ECOs inside the block must
not place over them.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``LEVEL.gds``
     - the final GDS; the top's holds the partitions' layout
   * - abstract
     - ``LEVEL.lef``
     - OpenROAD ``write_abstract_lef`` with every used layer blocked
   * - timing models
     - ``LEVEL_CORNER_MODE_SIDE.lib`` and ``LEVEL_CORNER.lib`` (below)
     - the project's model writer on OpenSTA, one corner and mode for each
       session, with the sign-off derates
   * - netlist
     - ``LEVEL.v``
     - the final database's netlist without fill and tap cells
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the final extraction
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - OpenSTA ``write_sdc`` of the sign-off constraints as read on the
       final layout at SS and FF, with drivers and loads; the lane's shift
       SDC holds SE at 0 on each clock gate's pin (Port budgets)

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Times are in ps and capacitances in fF. The top's models were timed on the
flat layout of every level of the same revision, and its constraints through
the partitions' sign-off views, so ``vmac_shift.sdc`` names no lane clock
gate. An integrator who times the strip in shift mode with the lanes'
netlists in place of their views must also hold SE at 0 on every clock gate
in the lanes (``u_lane*/``, cells ``ICGx2_ASAP7_75t_L``), as the lane's
``vmac_lane_shift.sdc`` does; with SE held at 1, OpenSTA leaves every
register behind the gates without a clock and reports no path to them. The constraints name a register's clock pin
as the reference of the port budgets, so each SDC belongs with the netlist
of its own revision.

Timing views
------------

Every view carries the sign-off derates: 5% early and late on cells and
nets, and 10% on the SRAMs, each in the sense of its check. A setup arc was
timed with late data and an early clock, a hold arc with early data and a
late clock. One Liberty can hold only one value of a delay, so each level
has a late and an early view for every corner (``slow``, ``typical``,
``fast``) and mode (``func``, ``shift``).

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - setup and hold arcs
     - clock-to-output and feedthrough arcs
     - read for
   * - ``LEVEL_CORNER_MODE_late.lib``
     - ``MODE``
     - both, derated
     - late
     - setup (``read_liberty -max``)
   * - ``LEVEL_CORNER_MODE_early.lib``
     - ``MODE``
     - both, derated
     - early
     - hold (``read_liberty -min``)
   * - ``LEVEL_CORNER.lib``
     - both, each arc the larger constraint
     - both, derated
     - late at ``slow``, early at ``typical`` and ``fast``
     - the strip's own top-level flow and sign-off

The shift views carry the ``scan_*`` arcs on their chains' clocks
(``reg_clk`` for chain 11, ``clk`` for the others) with ``scan_en`` held at
1 and the clock gates open, as the shift-mode constraints give. Checks are tables over the clock pin's slew and the data slew, delays
tables over the clock pin's or the input's slew and the load. Every input
carries a ``max_transition`` (320 ps less the slew that the level's own wire
adds), and the early views give an input the capacitance of its cells' pins
alone. ``rst_n`` and ``reg_rst_n`` have no arc: each must reach the strip's
synchronizers within 2 ns (Clocks and resets), which the SoC's constraints
must carry as a ``set_max_delay`` from its own reset source.

To instantiate ``vmac`` in the SoC, read the late view of the corner and mode
with ``read_liberty -max`` and the early view with ``read_liberty -min``, and
set a derate of 1.0 on the instance, early and late, on cell delays and
checks, so that the SoC's own derates are not applied to arcs that already
carry the strip's. The SoC's derates apply to its wires up to the strip's
pins as usual. A tool that takes one Liberty per corner should read the
late view for setup and the early view for hold in runs of their own.

The strip's own sign-off reads the partitions' ``LEVEL_CORNER.lib`` in both
modes and times the other sense of each delay from it by an instance derate
on the partitions: 0.80 early at SS and 1.25 late at TT and FF, bounds that
the writer checks every view against (Clevedon-VMAC design plan, Timing
models). The partitions' instances otherwise take a derate of 1.0.

Correlation with flat timing
----------------------------

``make correlate-base`` and ``make correlate-eco`` time every port of every
level's views in a wrapper that holds the model alone, with the level's own
clocks, port budgets, drivers and loads, and the same ports on the flat
layout, at SS, TT and FF in both modes, for setup and hold. They fail where a
view's slack lies more than 2 ps above flat timing's (Runs, run 039). The
figures below are the worst over corners and modes of the base in run 041,
the closing run of release 1.2, model slack less flat slack (run 040's
layouts, which are byte-equal, gave the same). The ECO revision's top reads
1.27 / 1.39 ps of optimism and 15.10 / 15.45 ps of pessimism; its lane and
readout give the same figures as the base's.

.. list-table::
   :header-rows: 1

   * - level
     - worst optimism, setup / hold (ps)
     - worst pessimism, setup / hold (ps)
     - where the pessimism lies
   * - ``vmac_lane``
     - 0.65 / 1.12
     - 18.20 / 33.62
     - ``ft_in_*``: a lumped pin capacitance for 120 um of wire
   * - ``vmac_readout``
     - 0.60 / 0.99
     - 0.76 / 4.98
     - ``lane3_data*``
   * - ``vmac``
     - 1.42 / 1.39
     - 15.06 / 14.63
     - ``scan_in[2]``: 121 um of wire before its first buffer

The views' pin capacitance is lumped. Where a long wire lies behind a pin
(the lane's feedthrough inputs, the strip's ``scan_in[2]``), the late view's
whole-net capacitance slows the driver outside more than the shielded net
does, and the early view's pin capacitance speeds it, so both sides are
pessimistic. A clock pin carries the capacitance at which the sign-off driver
(``BUFx4``) gives the slew that the extracted net gives it.

What the views rest on
----------------------

- The SRAMs are the platform's fakeram macros. They have a LEF abstract and
  no layout, so their cells in the GDS are empty and must be filled by real
  macros with the same abstract.
- Each SRAM has a single typical timing view, which serves every corner with
  a 10% derate instead of the 5% of the cells. Every figure at SS or FF that
  rests on an SRAM arc is an estimate, and the partitions' models carry it.
- The kit has one set of extraction rules, so the three SPEF files of a level
  are the same extraction, and setup at SS and hold at FF see the same RC.
- The ``fakeram7_64x256`` ships no simulation model and the
  ``fakeregfile_128x64`` one has the wrong ports, so a gate-level simulation
  of the netlists needs the project's own models in ``tb/models``.
- The models' figures come from the static timer on one extraction, and
  their tables are interpolated between their points. The correlation of
  every model against flat timing (``make correlate-base`` and
  ``make correlate-eco``) bounds the error that integration sees.
- The top is signed off against its partitions' sign-off views. Flat timing
  over every level's netlist and extraction, at every corner in both modes,
  is a check of the project's own (``make flat-timing``).

Revisions
---------

The ECO revision carries two functional ECOs, made as scripts on the routed
base: blanked samples, then guard overflow. They change the lane and the top.
Netlist, clock trees and placement were frozen with the base, and each ECO
may add up to 300 cells and move up to 1,000 in each partition master and in
the top. New flops join existing clock leaves and scan chains.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - ``smp_channel[7]``
     - reserved, ignored
     - marks a blanked sample. The beat is consumed by its ``MAC`` and takes
       its cycle, but its context is left unchanged, because the accumulate
       enable and the context's clock-gate enable both drop.
   * - ``ERRORS[11:8]``
     - reserved, read as zero
     - sticky guard-overflow flags of lanes 0 to 3, set when an accumulation
       overflows the guard bits and cleared by writing 1
   * - lane ``status[2]``, ``status_clear[2]``
     - 0, unread
     - the lane's guard-overflow flag and its clear
   * - levels
     - all three
     - ``vmac_lane`` and ``vmac`` changed, ``vmac_readout`` is the base's
   * - outline, pins, supply pins
     - as above
     - the same
   * - scan chains
     - as above
     - the same pins, with the ECOs' flops added

The design plan (Clevedon-VMAC design plan, Late changes designed in) gives
the overflow test and the cells that each ECO adds.

The metal-only revision (``metal``, made as ``nop_opcode``) adds one rule to
the ECO revision: a command beat with opcode 0 is a no-operation. It is
dropped without effect and sets no flag, and its sop and eop marks are
checked for framing like any other beat's (Clevedon-VMAC interface,
Commands). The change is made on the metal layers alone, by rewiring spare
cells of the top, so every cell, the fill, the outline, the pins and their
order are those of the ECO revision, and only the top's views differ. The
lane's views are the ECO revision's and the readout's the base's.
