source flow/load.tcl
source flow/corners.tcl
source flow/route_report.tcl
source flow/top_clock.tcl
define_top_scenes
set ::clock_tree_built 1
load_design $::env(IN_ODB)
set block [ord::get_db_block]
set stage_start [clock seconds]
set prefix $out_dir/5_3_eco
set report [open $prefix.txt w]

# EXTRACTED PARASITICS
# The tree was balanced on estimated wires. Extracted, the trunk to the partitions came out about 50 ps
# faster and the register tree about 50 ps slower at SS (run 011), so the balance and the repairs below
# are done again on the extracted routes.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $prefix.spef
foreach scene {ss ff} {
  read_spef -corner $scene $prefix.spef
}
read_sdc $::env(SDC)

proc partition_flop_target {} {
  set arrivals {}
  dict for {name arrival} [partition_pin_arrivals] {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    lappend arrivals [expr {[dict get $arrival ss] + [partition_tree_latency $master ss]}]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# TOP FLOP LATENCY
# The top's flops are brought back to the partitions' flops by taking stages off the end of the root chain
# that the tree stage put in. Each BUFx8 stage gives about 24 ps at SS.
set target [partition_flop_target]
set mean [mean_clock_arrival clk ss]
puts $report [format "before: top flops at SS %.1f ps, partition flops %.1f ps" $mean $target]
set stages {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_root_* [$inst getName]]} {
    lappend stages [$inst getName]
  }
}
set stages [lsort -dictionary -decreasing $stages]
set stage_delay 24.0
set removals [expr {min([llength $stages], max(0, int(round(($mean - $target) / $stage_delay))))}]

set_routing_layers -signal $routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
remove_fillers
global_route -start_incremental
foreach name [lrange $stages 0 [expr {$removals - 1}]] {
  set stage [$block findInst $name]
  set input_net [[$stage findITerm A] getNet]
  set output_net [[$stage findITerm Y] getNet]
  # The tree stage held the trunk and root stages with dont_touch.
  $stage setDoNotTouch 0
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getInst] getName] eq $name} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
}
puts $report "removed $removals of [llength $stages] root stages"

# LEAF SPLITS
# The corridor's flops lie in long rows, and some leaf nets of the register tree reach over 100 um along
# them, which breaks the clock-pin slew limit (over 60 ps at TT, run 011). The sinks of each such net are
# grouped along x into spans of at most 30 um, and every group after the first gets a copy of the leaf
# buffer at its centre, fed by the leaf buffer's own input net.
set span_limit [ord::microns_to_dbu 30.0]
set splits 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$net getTermBBox] dx] <= $span_limit} continue
  set leaf [$driver getInst]
  set feed [[$leaf findITerm A] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $span_limit} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group [lrange $groups 1 end] {
    incr splits
    set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$splits]
    set copy_net [odb::dbNet_create $block clknet_split_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
puts $report "leaf nets split into $splits more leaves"
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the mean arrival at the port registers, which has moved.
read_sdc $::env(SDC)
puts $report [format "after: top flops at SS %.1f ps, partition flops %.1f ps" [mean_clock_arrival clk ss] $target]

# TIMING REPAIR ON EXTRACTED WIRES
# Nets that change here keep their extracted parasitics until they are routed again.
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_dont_touch [get_cells {clkbuf_trunk_* clkbuf_partition_* clkbuf_root_*}]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $prefix.congestion.rpt

# DETAILED ROUTE
# Rerouting only the nets that changed left the router with over 250,000 markers against the old wires,
# so every signal wire is taken off and the router follows the new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "signal nets rerouted: $rerouted"
detailed_route \
  -output_drc $prefix.drc.rpt \
  -verbose 1

# FILL AND SUPPLIES
# global_connect leaves the dont_touch trunk and root stages of the tree stage alone, so their supply pins
# are joined here.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [dict get $supplies $kind]
      $inst setDoNotTouch $held
      incr joined
    }
  }
}
puts $report "supply pins joined by hand: $joined"

puts $report [format "stage run time %d s" [expr {[clock seconds] - $stage_start}]]
close $report
write_db $out_dir/5_3_eco.odb
