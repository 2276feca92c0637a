source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# CELL AREA AFTER SCAN
# The scan swap comes after the floorplan, so each flop is counted at its scan twin's size.
set db [ord::get_db]
set block [ord::get_db_block]
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
    # One side of each macro stands on the partition edge.
    set macro_area [expr {$macro_area + ($macro_width + $macro_halo) * ($macro_height + $macro_halo)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# OUTLINE
if {$level eq "vmac"} {
  # The partitions stand side by side between the west and east bays, a channel apart, between the
  # corridors.
  set width [expr {$west_bay + $east_bay - $channel}]
  foreach {name orientation} $partitions {
    set width [expr {$width + $channel + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
  }
  # Each partition may move up to a track and a half east to land on the M5 track grid.
  set width [expr {$width + 0.072 * [llength $partitions] / 2}]
  set height [expr {$south_corridor + $partition_height + $north_corridor}]
  set utilization [expr {$cell_area / ($width * $height - $macro_area)}]
} else {
  set height $partition_height
  set core_height [expr {$height - 2 * $row_height}]
  set width [expr {($cell_area / $utilization + $macro_area) / $core_height + 2 * $core_margin_x}]
}
set width [expr {ceil($width / $width_grid) * $width_grid}]
# The core stays one row clear of the north and south edges, so the edge rails take vias, and
# clear of the side edges, where pdngen would otherwise make M1 supply pins of the rails.
set core_area [list $core_margin_x $row_height [expr {$width - $core_margin_x}] [expr {$height - $row_height}]]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

set report [open $out_dir/2_floorplan.size.txt w]
puts $report [format "cells            %d" $cell_count]
puts $report [format "cell area        %.1f um2 (scan flops included)" $cell_area]
puts $report [format "macros and halos %.1f um2" $macro_area]
puts $report [format "utilization      %.2f" $utilization]
puts $report [format "outline          %.3f x %.3f um" $width $height]
close $report

write_db $out_dir/2_1_floorplan.odb
