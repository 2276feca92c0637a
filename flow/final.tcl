source flow/load.tcl
source flow/corners.tcl
source flow/route_report.tcl
# The top times its partitions by their views, one for each scene's corner.
if {$level eq "vmac"} {
  source flow/top_clock.tcl
  define_top_scenes
} else {
  define_slow_fast_scenes
}
read_db $::env(IN_ODB)

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
global_connect
set prefix $out_dir/6_final
write_db $prefix.odb
write_def $prefix.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $prefix.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $prefix.spef
foreach scene {ss ff} {
  read_spef -corner $scene $prefix.spef
}

# TIMING AT SS AND FF
# The SDC is read after the parasitics, so that its port budgets count from the extracted clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set stage 6_final
report_clock_tree $prefix.clock.txt
# The top has a path group for the register crossing, so its summary takes the worst over the groups.
if {$level eq "vmac"} {
  report_top_flops $prefix.clock.txt
  report_partition_clocks $prefix.clock.txt
  report_top_slack $prefix.summary.txt
} else {
  report_slack_summary $prefix.summary.txt
}
report_checks -path_delay max -scenes ss -format end -group_path_count 20 > $prefix.setup_ss.txt
report_checks -path_delay max -scenes ss -fields {slew cap input_pins} -digits 1 -group_path_count 5 >> $prefix.setup_ss.txt
report_checks -path_delay min -scenes ff -format end -group_path_count 20 > $prefix.hold_ff.txt
report_checks -path_delay min -scenes ff -fields {slew cap input_pins} -digits 1 -group_path_count 5 >> $prefix.hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# AREA
# Fill and tap cells are left out of the cell area and counted apart.
set block [ord::get_db_block]
set counts [dict create cells 0 fill 0 tap 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  switch -glob [$master getName] {
    FILLER* { dict incr counts fill }
    TAPCELL* { dict incr counts tap }
    default {
      dict incr counts cells
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set report [open $prefix.area.txt w]
puts $report [format "cells        %d, %.1f um2, %.1f%% of the rows" [dict get $counts cells] $cell_area \
  [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "taps, fill   %d, %d" [dict get $counts tap] [dict get $counts fill]]
close $report

# LAYOUT PICTURE
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $prefix.png
