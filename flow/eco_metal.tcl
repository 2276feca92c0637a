source flow/eco_session.tcl

# CELLS AS THEY STAND
# A metal-only change keeps every cell, its master, place and orientation. The record is compared after
# the route.
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set cells_before [cell_record]

# PATCH COMMANDS
# The patch written by flow/eco_spares.py only joins pins to nets. A spare is dont_touch, and so is its
# tie net, until the patch joins it to the logic.
set touched [dict create]
set endpoints {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}

proc release {iterm} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}

proc eco_connect {cell pin net} {
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    error "eco_connect: no net $net"
  }
  set iterm [[$::block findInst $cell] findITerm $pin]
  release $iterm
  $iterm connect $found
  dict set ::touched $net 1
}

proc eco_disconnect {cell pin} {
  release [[$::block findInst $cell] findITerm $pin]
}

proc eco_endpoint {cell pin} {
  lappend ::endpoints [list $cell $pin]
}

# SLACK BEFORE
# The patch's changed inputs and the start nets that it gives new loads, read from it ahead of the change,
# as the start times them. A start net's paths are those through its driver.
# find_timing_paths gives the worst path of each group, so the worst of them is taken.
proc worst_slack {side scene args} {
  set paths [find_timing_paths {*}$args -path_delay $side -scenes $scene]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [expr {1e12 * [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]}]
}

proc start_net_driver {name} {
  set driver [[$::block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

set start_nets [dict create]
set stream [open $::env(ECO_PATCH)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "eco_endpoint"} {
    lassign $line - cell pin
    puts $report [format "%s/%s at the start: setup at SS %.1f ps, hold at FF %.1f ps" $cell $pin \
      [pin_slack $cell/$pin max ss] [pin_slack $cell/$pin min ff]]
  } elseif {[lindex $line 0] eq "eco_connect" && [$block findNet [lindex $line 3]] ne "NULL"} {
    set name [lindex $line 3]
    set driver [start_net_driver $name]
    if {$driver ne "" && ![dict exists $start_nets $name]} {
      dict set start_nets $name [list [worst_slack max ss -through $driver] [worst_slack min ff -through $driver]]
    }
  }
}
close $stream
set design_before [list [worst_slack max ss] [worst_slack min ff]]

set top_layer [lindex [split $routing_layers -] end]
set_routing_layers -signal $routing_layers -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10

# PATCH
# New nets are timed without wires until the route, so before it their setup reads better and their hold
# worse than on the routed wires.
global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion.rpt]
source $::env(ECO_PATCH)

# Each changed input's slack in the report; the number of inputs that miss setup or hold.
proc endpoint_misses {when} {
  global endpoints report
  set misses 0
  foreach endpoint [lsort -unique $endpoints] {
    lassign $endpoint cell pin
    set setup [pin_slack $cell/$pin max ss]
    set hold [pin_slack $cell/$pin min ff]
    puts $report [format "%s/%s %s: setup at SS %.1f ps, hold at FF %.1f ps" $cell $pin $when $setup $hold]
    # An input with no timed path reads 1e6, which must not pass.
    if {$setup < 0 || $hold < 0 || $setup >= 1e6 || $hold >= 1e6} {
      incr misses
    }
  }
  return $misses
}

# Setup only gets worse on the wires, so an input that misses it already fails here.
set misses 0
foreach endpoint [lsort -unique $endpoints] {
  lassign $endpoint cell pin
  if {[pin_slack $cell/$pin max ss] < 0} {
    incr misses
  }
}
endpoint_misses "before the route"
if {$misses} {
  error "$misses changed inputs miss setup at SS before the route, see $prefix.txt"
}

# INCREMENTAL ROUTE
end_incremental_route
route_detail $prefix.route.log

# HOLD ON THE ROUTED WIRES
# A metal-only change can add no delay cell, so a changed input that misses hold at FF by the flow's
# 10 ps margin on the extracted routes gets the nearest free spare delay cell in front of it, and the
# nets that it joins are routed again, at most four rounds. Judged before the route, without wires, the
# new register's input of run 046 on the base with channel buffers took two HB4xp67 for 44.7 ps of hold
# and then missed setup by 56.8 ps on the routed wires; with one, the first base's route read 24.1 ps.
proc free_spare_delay {x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match {spare_*_HB4xp67_*} [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![regexp {^spare_[0-9]+_tie_net_[0-9]+$} [$net getName]]} continue
    lassign [$inst getLocation] spare_x spare_y
    set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  return $best
}

# The routed wires, extracted from a copy in a session of its own (flow/extract.tcl), since extraction
# rewrites the wires of the database that it reads.
proc read_routed_parasitics {round} {
  global prefix
  write_db $prefix.extract.odb
  exec env IN_ODB=$prefix.extract.odb OUT_SPEF=$prefix.routed.spef THREADS=$::env(THREADS) \
    FLOW_HOME=$::env(FLOW_HOME) openroad -no_init -exit flow/extract.tcl >& $prefix.extract_$round.log
  file delete $prefix.extract.odb
  foreach scene {ss ff} {
    read_spef -corner $scene $prefix.routed.spef
  }
}

set hold_margin 10.0
set delay_spares 0
for {set round 1} {$round <= 5} {incr round} {
  read_routed_parasitics $round
  set needed {}
  foreach endpoint [lsort -unique $endpoints] {
    lassign $endpoint cell pin
    if {[pin_slack $cell/$pin min ff] < $hold_margin} {
      lappend needed $endpoint
    }
  }
  if {![llength $needed]} break
  if {$round == 5} {
    error "changed inputs still under the hold margin after four rounds of spare delay cells: $needed"
  }
  set touched [dict create]
  global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion_hold_$round.rpt]
  foreach endpoint $needed {
    lassign $endpoint cell pin
    set load [[$block findInst $cell] findITerm $pin]
    lassign [$load getAvgXY] - x y
    set spare [free_spare_delay $x $y]
    if {$spare eq ""} {
      error "no free spare delay cell for $cell/$pin"
    }
    puts $report [format "round %d: %s/%s hold at FF %.1f ps on the routed wires, spare delay cell %s at (%.2f, %.2f)" \
      $round $cell $pin [pin_slack $cell/$pin min ff] [$spare getName] {*}[lmap value [$spare getLocation] {ord::dbu_to_microns $value}]]
    set delayed $::env(ECO_NAME)_delay_$delay_spares
    eco_connect [$spare getName] A [[$load getNet] getName]
    eco_net $delayed
    eco_connect [$spare getName] Y $delayed
    eco_connect $cell $pin $delayed
    incr delay_spares
  }
  end_incremental_route
  route_detail $prefix.route_hold_$round.log
}
puts $report "spare delay cells used $delay_spares"

# The changed inputs on the routed wires, which the final report judges again with the rest.
if {[endpoint_misses "on the routed wires"]} {
  error "changed inputs miss setup or hold on the routed wires, see $prefix.txt"
}

# TOUCHED PATHS
# New loads on a start net slow every path through it, such as the opcode decode's worst path, so each
# such net's worst setup and hold, and the design's, are judged on the routed wires as well.
set misses 0
dict for {name before} $start_nets {
  set driver [start_net_driver $name]
  set after [list [worst_slack max ss -through $driver] [worst_slack min ff -through $driver]]
  puts $report [format "start net %s (%s): setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" $name \
    [get_full_name $driver] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  if {[lindex $after 0] < 0 || [lindex $after 1] < 0} {
    incr misses
  }
}
set design_after [list [worst_slack max ss] [worst_slack min ff]]
puts $report [format "design: setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" [lindex $design_before 0] \
  [lindex $design_after 0] [lindex $design_before 1] [lindex $design_after 1]]
if {$misses || [lindex $design_after 0] < 0 || [lindex $design_after 1] < 0} {
  error "the metal-only change leaves a path through a touched start net, or the design, with negative slack, see $prefix.txt"
}

# ANTENNAS
# A diode is a cell, so a metal-only change has none to give. A violation fails the stage.
if {[check_antennas -report_file $prefix.antenna.txt]} {
  error "antenna violations after the metal-only route, see $prefix.antenna.txt"
}
puts $report "antenna violations 0"

# CELLS AFTER
set cells_after [cell_record]
set changed 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
    incr changed
    puts $report "cell changed: $name"
  }
}
if {$changed || [dict size $cells_before] != [dict size $cells_after]} {
  error "the metal-only change altered $changed cells and the cell count [dict size $cells_before] -> [dict size $cells_after]"
}
puts $report "cells added 0, removed 0, moved or resized 0 of [dict size $cells_after]"

puts $report [format "stage run time %d s" [expr {[clock seconds] - $stage_start}]]
close $report
write_db $out_dir/5_eco.odb
