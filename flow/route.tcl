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
