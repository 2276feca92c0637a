source flow/load.tcl
source flow/corners.tcl
source flow/route_report.tcl
source flow/hold.tcl
define_slow_fast_scenes
set ::clock_tree_built 1
load_design $::env(IN_ODB)

# ROUTING LAYERS
# A partition routes M1 to M6 and the top crosses it on M7. M6 also holds the supply pins. The tree keeps
# to M4 to M6, where its double width and spacing cost the least.
set_routing_layers -signal M2-M6 -clock M4-M6
# The readout's 400 bus pins on each side edge overflowed M2, M4 and M6 beside the pins with the flow's
# usual 0.25 on every layer. M4 to M6 carry little else, so they keep only a tenth back for the router.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10

# GLOBAL ROUTE
set prefix $out_dir/5_1_grt
global_route -congestion_iterations 50 \
  -congestion_report_file [congestion_report $prefix.congestion.rpt] -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Slew and capacitance first, then setup at SS and hold at FF. Each repair is legalized and its moved nets
# routed again. Detailed routes come out longer than the global ones, so the repair keeps a tenth of the
# slew and capacitance limits back (the first routed lane had three pins 4% over the slew limit at SS, run 010).
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion_repair.rpt]
detailed_placement
global_route -end_incremental -congestion_report_file [congestion_report $prefix.congestion_repair.rpt]
estimate_parasitics -global_routing

# The kit's delay cells serve hold repair, as after the tree. Setup keeps the tree stage's 20 ps margin:
# with 10 ps the lane's worst output path (rd_data[193], an INVx2 driving 27.5 fF to a placement buffer)
# lost 15.4 ps from the global route's estimate to extraction and ended at -4.6 ps (run 035's second try).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 20
repair_hold -max_buffer_percent 40
global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion_timing.rpt]
detailed_placement
global_route -end_incremental -congestion_report_file [congestion_report $prefix.congestion_timing.rpt]
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $prefix.antenna.txt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

set stage 5_1_grt
report_clock_tree $prefix.clock.txt
report_slack_summary $prefix.summary.txt
source flow/report.tcl
report_checks -path_delay min -scenes ff -format end -group_path_count 20 > $prefix.hold.txt
report_checks -path_delay min -scenes ff -fields {slew cap input_pins} -digits 1 -group_path_count 3 >> $prefix.hold.txt
report_worst_slack -min -digits 1 >> $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
write_db $prefix.odb
