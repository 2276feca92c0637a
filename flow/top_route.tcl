source flow/load.tcl
source flow/corners.tcl
source flow/route_report.tcl
source flow/top_clock.tcl
define_top_scenes
set ::clock_tree_built 1
load_design $::env(IN_ODB)
set stage_start [clock seconds]
set step $::env(ROUTE_STEP)

# ROUTING LAYERS
# Signal and clock keep to M7 and below, since M8 and M9 carry the mesh. Over the partitions only M7 is
# free, so the corridor's horizontal wires run on M4 and M6 and the clock uses M4 to M7.
set_routing_layers -signal $routing_layers -clock M4-M7

if {$step eq "global"} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10

  # GLOBAL ROUTE
  set prefix $out_dir/5_1_grt
  global_route -congestion_iterations 50 \
    -congestion_report_file [congestion_report $prefix.congestion.rpt] -verbose
  estimate_parasitics -global_routing

  # REPAIR ON ROUTED WIRES
  repair_design
  global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion_repair.rpt]
  detailed_placement
  global_route -end_incremental -congestion_report_file [congestion_report $prefix.congestion_repair.rpt]
  estimate_parasitics -global_routing

  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40
  global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion_timing.rpt]
  detailed_placement
  global_route -end_incremental -congestion_report_file [congestion_report $prefix.congestion_timing.rpt]
  estimate_parasitics -global_routing

  # ANTENNAS
  if {[check_antennas -report_file $prefix.antenna.txt]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
  set stage 5_1_grt
} else {
  if {![grt::have_routes]} {
    error "top_route.tcl: $::env(IN_ODB) holds no global route"
  }

  # DETAILED ROUTE
  set prefix $out_dir/5_2_route
  detailed_route \
    -output_drc $prefix.drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

  write_db $out_dir/5_2_route.odb

  # FILL AND SUPPLIES
  # The SLVT cells' rows take only SLVT fillers (DPL-0050 with the LVT ones alone).
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect

  # Timing still rests on the global route here.
  estimate_parasitics -global_routing
  set stage 5_route
}

# REPORTS
set prefix $out_dir/$stage
report_clock_tree $prefix.clock.txt
report_top_flops $prefix.clock.txt
report_checks -path_delay min -scenes ff -format end -group_path_count 20 > $prefix.hold.txt
report_checks -path_delay min -scenes ff -fields {slew cap input_pins} -digits 1 -group_path_count 3 >> $prefix.hold.txt
report_worst_slack -min -digits 1 >> $prefix.hold.txt
report_top_slack $prefix.summary.txt
source flow/report.tcl

# The strip is over seven times as wide as it is tall, so the picture is drawn again at a quarter micron a
# pixel to show the cells.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $out_dir/$stage.png
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
set stream [open $prefix.summary.txt a]
puts $stream [format "stage run time %d s" [expr {[clock seconds] - $stage_start}]]
close $stream
write_db $out_dir/$stage.odb
