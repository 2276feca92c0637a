source flow/load.tcl
source flow/corners.tcl
source flow/hold.tcl
define_slow_fast_scenes
set ::clock_tree_built 1
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)

# PARASITICS
# The global route is run again with its stage's settings, since the database keeps no parasitics. The
# final database reads its extraction, and the SDC is read again after it, as in the final stage.
if {$stage eq "5_1_grt"} {
  load_design $out_dir/5_1_grt.odb
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M6 0.10
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_db $out_dir/6_final.odb
  source $::platform/setRC.tcl
  foreach scene {ss ff} {
    read_spef -corner $scene $out_dir/6_final.spef
  }
  read_sdc $::env(SDC)
}

# SCAN HOP SLACK
set stream [open $out_dir/$stage.hop_slack.txt w]
foreach pin [scan_data_pins] {
  puts $stream "[get_full_name $pin] [format %.2f [get_property $pin slack_min]]"
}
close $stream
