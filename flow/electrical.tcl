# Electrical rounds of a partition on its routed wires; sourced by flow/route.tcl, which says why.
set clock_leaf_slew_limit 56.0
set leaf_splits 0

# Clock nets driven by a buffer of the tree, with their worst clock-pin slew, where that is over the limit.
proc clock_leaf_nets {} {
  global clock_leaf_slew_limit
  set worst [dict create]
  set pins [dict create]
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
    set name [$net getName]
    set slew [get_property $pin slew_max]
    dict incr pins $name
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
  set nets {}
  dict for {name slew} $worst {
    if {[dict get $pins $name] >= 4 && $slew > $clock_leaf_slew_limit} {
      lappend nets [list [[ord::get_db_block] findNet $name] $slew]
    }
  }
  return $nets
}

# The half of the flops away from the driver, split along the longer side of their box, goes to the copy.
proc split_clock_leaf {net} {
  global block leaf_splits
  set driver [[$net getFirstOutput] getInst]
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  set box [$driver getBBox]
  set driver_xy [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {abs([lindex $near end 1] - $driver_xy) > abs([lindex $far 0 1] - $driver_xy)} {
    set moved $near
  } else {
    set moved $far
  }
  incr leaf_splits
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$leaf_splits]
  set leaf [odb::dbNet_create $block clknet_split_$leaf_splits]
  $leaf setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $leaf
  set sum_x 0
  set sum_y 0
  foreach pair $moved {
    set iterm [lindex $pair 0]
    set xy [$iterm getAvgXY]
    incr sum_x [lindex $xy 1]
    incr sum_y [lindex $xy 2]
    $iterm disconnect
    $iterm connect $leaf
  }
  $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  return $copy
}

proc electrical_round {round} {
  global block prefix
  # Extracted from a copy in a session of its own (flow/extract.tcl): extraction in this session rewrites
  # the routed wires, and the last round, which changes nothing, left them so in the database in run 037's
  # first try (sign-off's routing and drc found thousands of shorts and spacing misses on the lane).
  write_db $prefix.extract.odb
  exec env IN_ODB=$prefix.extract.odb OUT_SPEF=$prefix.routed.spef THREADS=$::env(THREADS) \
    FLOW_HOME=$::env(FLOW_HOME) openroad -no_init -exit flow/extract.tcl >& $prefix.extract_$round.log
  file delete $prefix.extract.odb
  foreach scene {ss ff} {
    read_spef -corner $scene $prefix.routed.spef
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental \
    -congestion_report_file [congestion_report $prefix.congestion_electrical_$round.rpt]
  set split {}
  foreach pair [clock_leaf_nets] {
    lassign $pair net worst
    set copy [split_clock_leaf $net]
    puts [format "round %d: leaf %s, flops up to %.1f ps at SS, split to %s" $round [$net getName] $worst \
      [$copy getName]]
    lappend split $net
  }
  repair_design -slew_margin 8 -cap_margin 8
  repair_timing -setup -setup_margin 5
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "round $round: clock leaves split [llength $split], cells added or resized [llength $changed]"
  if {![llength $changed]} {
    global_route -end_incremental \
      -congestion_report_file [congestion_report $prefix.congestion_electrical_$round.rpt]
    return 0
  }
  detailed_placement
  set nets [dict create]
  foreach net $split {
    dict set nets [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: nets routed again: [dict size $nets]"
  global_route -end_incremental \
    -congestion_report_file [congestion_report $prefix.congestion_electrical_$round.rpt]
  detailed_route \
    -output_drc $prefix.electrical_drc_$round.rpt \
    -verbose 1
  return [llength $changed]
}

