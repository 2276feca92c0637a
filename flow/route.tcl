source flow/load.tcl
source flow/corners.tcl
define_slow_fast_scenes
set ::clock_tree_built 1
load_design $::env(IN_ODB)
if {![grt::have_routes]} {
  error "route.tcl: $::env(IN_ODB) holds no global route"
}

# DETAILED ROUTE
# Signal and clock wires stay on M6 and below, on the layers of the global route.
set_routing_layers -signal M2-M6 -clock M4-M6
set prefix $out_dir/5_2_route
detailed_route \
  -output_drc $prefix.drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# ANTENNAS
# A repair reroutes the nets that it touches, so detailed routing runs again after each.
set antenna_rounds 0
while {[check_antennas -report_file $prefix.antenna.txt] && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route \
    -output_drc $prefix.drc.rpt \
    -verbose 1
}

# ELECTRICAL ROUNDS ON THE ROUTED WIRES
# The global route's repair leaves a tenth of the limits on estimated wires, and two marginal nets still
# failed sign-off on the extracted routes (run 035): a readout placement buffer (BUFx10, 92 loads on 99 um)
# at 0.334 ns against 0.32 ns at FF, and a lane context gate's leaf (BUFx12f, 22 flops on 96 um) at
# 63.1 ps of clock-pin slew at TT against 60 ps. The routes are extracted here, each clock leaf whose
# flops see more than 56 ps at SS (about 51.5 ps at TT: the ratio was 1.09 on that leaf) is split in two
# by a copy of its driver on the same parent net, so that its flops keep their depth in the tree, and
# repair_design works on the extracted wires. Setup and hold are repaired in the same round to a 5 ps
# margin, below both hold margins of the global route's repair, so that only what the round moved is mended.
# Only the nets of new or resized cells are routed again. The rounds go on until one changes nothing, at
# most four.
source flow/electrical.tcl
set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  if {![electrical_round $round]} break
}

write_db $prefix.odb

# The report is made before the fill, so that its areas count only the logic. Its timing still rests
# on the global route, and the final stage times the extracted wires.
estimate_parasitics -global_routing
set stage 5_route
source flow/report.tcl

# FILL AND SUPPLIES
# Each Vt has fillers of its own, so that the implant layers close between the cells of a row.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $out_dir/5_route.odb
