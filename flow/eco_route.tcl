source flow/eco_session.tcl

# PATCH COMMANDS
# The patch written by flow/eco_cones.py calls these. Every net that they touch is routed again.
set touched [dict create]
set added {}
set new_cells [dict create]
set endpoints {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}

proc eco_cell {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  dict set ::new_cells $name 1
}

proc eco_connect {cell pin net} {
  set iterm [[$::block findInst $cell] findITerm $pin]
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    error "eco_connect: no net $net"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $found
  dict set ::touched $net 1
}

proc eco_disconnect {cell pin} {
  set iterm [[$::block findInst $cell] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}

# A new flop goes into the chain just ahead of the flop that it names. Both scan inputs get hold repair,
# since the new links are short.
proc eco_scan {cell following} {
  lappend ::endpoints [list $cell SI] [list $following SI]
  set scan_in [[$::block findInst $following] findITerm SI]
  set feed [$scan_in getNet]
  set output [[[$::block findInst $cell] findITerm QN] getNet]
  $scan_in disconnect
  [[$::block findInst $cell] findITerm SI] connect $feed
  $scan_in connect $output
  dict set ::touched [$feed getName] 1
  dict set ::touched [$output getName] 1
}

# Inputs whose function changed, which get hold repair below
proc eco_endpoint {cell pin} {
  lappend ::endpoints [list $cell $pin]
}

proc eco_remove {cell} {
  set inst [$::block findInst $cell]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set ::touched [$net getName] 1
    }
  }
}

# ROUTING LAYERS
# As in the level's own routing, the tree on M4 and up.
set top_layer [lindex [split $routing_layers -] end]
set_routing_layers -signal $routing_layers -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.10

# NETLIST AND PLACEMENT
remove_fillers
global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion.rpt]
source $::env(ECO_PATCH)

# NEW GATES BESIDE THEIR FAR START LOAD
# The patch puts a new cell at the mean of the pins that it joins, so a gate whose inputs come from many
# new cells can stand far from the one start pin that it drives. A new gate whose output has a single load,
# a start cell's pin more than 40 um away, moves beside that pin, as the far-load rule below keeps a start
# driver's new loads within the same reach. In run 046 the blanked-samples gate in front of bc_mac_acc/D
# stood 80 um from it, behind a far-load buffer 65 um back, and the top with guard overflow missed setup
# at SS by 0.8 ps there. New flops keep their place, which their scan links were chosen for.
set near_reach [ord::microns_to_dbu 40.0]
set gates_moved 0
foreach inst $added {
  set output ""
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
      set clocked 1
    }
  }
  if {$clocked || $output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] || [dict exists $new_cells [[[lindex $loads 0] getInst] getName]]} continue
  set load [lindex $loads 0]
  lassign [$output getAvgXY] - x y
  lassign [$load getAvgXY] - load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) <= $near_reach} continue
  lassign [$inst getLocation] cell_x cell_y
  $inst setLocation [expr {$cell_x + $load_x - $x}] [expr {$cell_y + $load_y - $y}]
  incr gates_moved
  puts $report [format "new gate %s moved beside %s/%s, %.1f um away" [$inst getName] [[$load getInst] getName] \
    [[$load getMTerm] getName] [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]]
}
puts $report "new gates moved beside their start load $gates_moved"

# PORT BUFFERS
# The base buffered every input port that it read (buffer_ports). A port that it left unread and the patch
# now reads gets a buffer of the same kind, so that no port meets logic directly.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  if {![dict exists $touched [$net getName]] || [llength [$net getITerms]] == 0} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  incr port_buffers
  # insert_buffer appends a number to the name that it is given.
  set name $::env(ECO_NAME)_input
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name ${name}_net
  set inst [[lindex [$net getITerms] 0] getInst]
  lappend added $inst
  dict set new_cells [$inst getName] 1
  dict set touched [[[$inst findITerm Y] getNet] getName] 1
  puts $report "input port [$bterm getName]: buffer [$inst getName]"
}
puts $report "port buffers added $port_buffers"

# FAR NEW LOADS OF START DRIVERS
# The revision may not resize a start cell, and repair leaves the nets of start drivers alone. So where
# the patch hangs a new load far from a start driver, the new loads move behind a buffer of the
# revision's own beside the driver, and repair then treats that net as new. In run 042 an INVx1 in the
# west bay drove a new gate 126 um away at 381 ps.
set far_reach [ord::microns_to_dbu 40.0]
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $new_cells [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![dict exists $new_cells [[$iterm getInst] getName]]} continue
    # A new flop takes its clock from the nearest leaf as it is, with no buffer in its clock path.
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $far]} {
    lappend far_nets [list $net $driver_x $driver_y $far]
  }
}
foreach entry $far_nets {
  lassign $entry net driver_x driver_y far
  set name $::env(ECO_NAME)_far
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [lmap pin $far {sta::find_pin $pin}] \
    -buffer_name $name -net_name ${name}_net
  set load [[$block findInst [file dirname [lindex $far 0]]] findITerm [file tail [lindex $far 0]]]
  set inst [[[$load getNet] getFirstOutput] getInst]
  if {[$load getNet] eq $net || ![string match ${name}* [$inst getName]]} {
    error "no buffer went in front of the far new loads of [$net getName]"
  }
  $inst setLocation $driver_x $driver_y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set new_cells [$inst getName] 1
  dict set touched [$net getName] 1
  dict set touched [[$load getNet] getName] 1
  puts $report "far new loads of [$net getName]: [llength $far] behind [$inst getName]"
}
puts $report "far-load buffers added [llength $far_nets]"
puts $report "cells added [llength $added]"

# Every start cell is LOCKED while the new cells are legalized, then given back its own status.
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_cells [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}
legalize

# HOLD ON THE CHANGED INPUTS
# Delay cells go in front of each changed input that misses hold at FF, with the flow's 10 ps margin. No
# start path is repaired, since the revision must leave them as they are.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set hold_margin 10.0
set delay_cells 0
foreach endpoint [lsort -unique $endpoints] {
  lassign $endpoint cell pin
  for {set round 0} {$round < 6} {incr round} {
    set slack [pin_slack $cell/$pin min ff]
    if {$slack >= $hold_margin} break
    set load [[$block findInst $cell] findITerm $pin]
    dict set touched [[$load getNet] getName] 1
    incr delay_cells
    # insert_buffer appends a number to the name that it is given.
    set name $::env(ECO_NAME)_hold
    insert_buffer -buffer_cell [expr {$slack < -20.0 ? "HB4xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}] \
      -load_pins [get_pins $cell/$pin] -buffer_name $name -net_name ${name}_net
    set inst [[[$load getNet] getFirstOutput] getInst]
    lappend added $inst
    dict set new_cells [$inst getName] 1
    dict set touched [[$load getNet] getName] 1
  }
  puts $report [format "%s/%s: hold at FF %.1f ps, setup at SS %.1f ps" $cell $pin [pin_slack $cell/$pin min ff] \
    [pin_slack $cell/$pin max ss]]
}
puts $report "delay cells added $delay_cells"
if {$delay_cells} {
  legalize
}
check_placement -verbose

set locations {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend locations [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "new cells at (um): [join [lmap location $locations {format {%s %.2f %.2f} {*}$location}] {, }]"

# SLEW AND CAPACITANCE OF THE ECO'S NETS
# The new nets were timed without wires so far. Some are long, such as the hops of a corridor stage of
# about 150 um, and a new flop's output broke the slew limit there at sign-off (0.423 ns against 0.32 at
# SS, run 024). Before the route, repair_design buffers and resizes only what the ECO added, on wires
# estimated from the placement: every net with a start driver or a port, and every start cell but the
# loads of new nets, is dont_touch for it. Those loads are the start cells that the patch rewired, which
# the buffers must reconnect (RSZ-3006 when they are held too). It keeps a fifth of the limits back, for
# the routes' detours, as the top's own ECO stage does. A second detailed route after a repair on the
# extracted routes stopped with a crash of the router (signal 11, run 024), so the repair comes first.
# The delay cells, freed for the hold repair above, are barred again: the repair would use them as weak
# buffers, and the router found no access point on an HB1xp67 pin (DRT-0073, run 024).
set held_nets {}
set rewired [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $new_cells [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  } else {
    foreach iterm [$net getITerms] {
      dict set rewired [[$iterm getInst] getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![dict exists $rewired $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set repair_insts {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 0
  if {![dict exists $masters $name]} {
    lappend repair_insts $inst
    lappend added $inst
    dict set new_cells $name 1
    set changed 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    set changed 1
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts $report "repair cells added [llength $repair_insts], cells resized $resized"
if {[llength $repair_insts] || $resized} {
  legalize
  check_placement -verbose
}

# INCREMENTAL ROUTE
end_incremental_route
route_detail $prefix.route.log

# The router keeps the names that it has seen, so the repair's cells take the revision's name only now.
set repair_cells 0
foreach inst $repair_insts {
  incr repair_cells
  $inst rename $::env(ECO_NAME)_repair_$repair_cells
}

# ANTENNAS
set antenna_rounds 0
while {[check_antennas -report_file $prefix.antenna.txt] && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route \
    -output_drc $prefix.drc.rpt \
    -verbose 1
}
puts $report "antenna repair rounds $antenna_rounds"

# FILL AND SUPPLIES
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

puts $report [format "stage run time %d s" [expr {[clock seconds] - $stage_start}]]
close $report
write_db $out_dir/5_eco.odb
