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

# CLOCK BALANCE ON EXTRACTED WIRES
# The tree stage balanced the partition drivers against one another and each register group against the
# partitions' flops on estimated wires. Each delay chain is set again here, the partition drivers first,
# since the groups' target follows them.
set_routing_layers -signal $routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
remove_fillers
global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion.rpt]

proc driver_arrival {name} {
  return [dict get [pin_clock_arrival clkbuf_partition_$name/Y] ss]
}
set partitions [lmap iterm [partition_clock_pins] {[$iterm getInst] getName}]
set arrivals [lmap name $partitions {driver_arrival $name}]
puts $report "partition drivers at SS before: [lmap value $arrivals {format %.1f $value}] ps"
set latest [tcl::mathfunc::max {*}$arrivals]
foreach name $partitions {
  set change [adjust_chain partition_$name partition_delay_$name $latest [list driver_arrival $name]]
  puts $report [format "%-10s driver %+d stages, at SS %.1f ps" $name $change [driver_arrival $name]]
}

set target [partition_flop_latency ss]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_group_(u_\w+?)$} [$inst getName] -> name]} {
    lappend groups $name
  }
}
foreach name [lsort $groups] {
  set before [group_latency $name ss]
  set change [adjust_chain group_$name group_delay_$name $target [list group_latency $name ss]]
  puts $report [format "group %-10s %+d stages, flops at SS %.1f to %.1f ps, at FF %.1f ps, target %.1f ps" \
    $name $change $before [group_latency $name ss] [group_latency $name ff] $target]
}
puts $report [format "partition flops at SS %.1f ps, at FF %.1f ps" [partition_flop_latency ss] \
  [partition_flop_latency ff]]
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the mean arrival at the port registers, which has moved.
read_sdc $::env(SDC)
puts $report [format "top flops at SS %.1f ps, partition flops %.1f ps" [mean_clock_arrival clk ss]   [partition_flop_latency ss]]

# TIMING REPAIR ON EXTRACTED WIRES
# Nets that change here keep their extracted parasitics until they are routed again.
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_dont_touch [get_cells {clkbuf_trunk_* clkbuf_partition_* clkbuf_group_*}]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [congestion_report $prefix.congestion.rpt]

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

# ELECTRICAL REPAIR ON THE NEW ROUTES
# The full reroute took a few long nets past the slew limit that the repair above had kept them under
# (4 pins up to 0.368 ns at SS, run 016). The routes are extracted again and repaired, and only the nets
# of the new or resized cells are routed again, in rounds. A round's new buffer is sized on
# estimated wires, and one BUFx2 left to drive a 160 um detour came out at 0.351 ns (run 019), so these
# rounds keep a fifth of the limits back. Setup and hold are repaired in each round as well, because
# wires split by the repair cost a scan output 27 ps of setup (run 020).
proc read_routed_parasitics {tag} {
  global prefix
  write_db $prefix.extract.odb
  exec env IN_ODB=$prefix.extract.odb OUT_SPEF=$prefix.routed.spef THREADS=$::env(THREADS) \
    FLOW_HOME=$::env(FLOW_HOME) openroad -no_init -exit flow/extract.tcl >& $prefix.extract_$tag.log
  file delete $prefix.extract.odb
  foreach scene {ss ff} {
    read_spef -corner $scene $prefix.routed.spef
  }
}

proc electrical_round {round} {
  global block prefix report
  # Extracted from a copy in a session of its own (flow/extract.tcl): extraction in this session rewrites
  # the routed wires, and a round that changes nothing would then leave them in the database (the
  # partitions' first try of run 037 did, and sign-off's drc found thousands of misses).
  read_routed_parasitics $round
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental \
    -congestion_report_file [congestion_report $prefix.congestion_electrical_$round.rpt]
  repair_design -slew_margin 20 -cap_margin 20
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
  puts $report "round $round: cells added or resized after the reroute: [llength $changed]"
  if {![llength $changed]} {
    global_route -end_incremental \
      -congestion_report_file [congestion_report $prefix.congestion_electrical_$round.rpt]
    return 0
  }
  detailed_placement
  set nets [dict create]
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
  puts $report "round $round: nets routed again: [dict size $nets]"
  global_route -end_incremental \
    -congestion_report_file [congestion_report $prefix.congestion_electrical_$round.rpt]
  detailed_route \
    -output_drc $prefix.electrical_drc_$round.rpt \
    -verbose 1
  return [llength $changed]
}

# The delay cells are barred again: freed for hold repair, they served this repair as weak buffers on
# 100 um wires (22 pins over the slew limit, run 018). The rounds go on until one changes nothing, at most
# six: in run 027 the third round still resized two cells, and the reroute of their nets left one pin at
# 0.336 ns against 0.32 ns with no round after it.
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
for {set round 1} {$round <= 6} {incr round} {
  if {![electrical_round $round]} break
}

# BUFFERS IN THE CHANNELS
# A net that crosses the strip from a north pin to the south corridor runs some 100 um down a channel
# beside the partitions. repair_design places its buffer on the net's Steiner tree, which runs over a
# partition, and legalization puts it back beside the driver; so in run 046 three such nets kept 279 to
# 312 ps at SS against the rounds' target of 256 ps after six rounds, and the guard-overflow ECO's wire
# on the next track pushed one of them (_12798_/B) to 322 ps, over the 320 ps limit. Each load pin still
# above the target gets a BUFx4f at the middle of its net's longest routed segment, which lies in the
# channel or the corridor, and the touched nets are routed again. A trial on run 046's top took the three
# pins to 57 to 81 ps. A pin still over the target after two rounds fails the stage.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes ss
  set text [sta::redirect_string_end]
  # The design's limit goes back to the cells' own, which it then equals.
  set_max_transition 320.0 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
      error "unparsed line of the slew report: $line"
    }
    set net [$::block findNet [get_full_name [[sta::find_pin $pin] net]]]
    if {[$net getSigType] eq "SIGNAL"} {
      lappend pins $pin $slew
    } else {
      puts $::report [format "%s at %.1f ps on %s net %s, left to the tree" $pin $slew [$net getSigType] [$net getName]]
    }
  }
  return $pins
}

# The partitions' boxes, over which only M7 runs and no cell can stand
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_partition {x y} {
  foreach box $::partition_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# The middle of the longest routed segment that lies beside the partitions
proc longest_segment {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set best ""
  set best_length -1
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length > $best_length && ![over_partition [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]} {
          set best_length $length
          set best [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
      }
      set previous $point
    }
  }
  return $best
}

# The cells' max_transition at SS is 320 ps (the libraries' default_max_transition and every pin's own).
set slew_target [expr {0.8 * 320.0}]
set channel_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  read_routed_parasitics channel_$round
  set over [slew_violators $slew_target]
  if {![llength $over]} break
  if {$round == 3} {
    error "pins still over the slew target of $slew_target ps after the channel buffers: $over"
  }
  global_route -start_incremental -congestion_report_file [congestion_report $prefix.congestion_channel_$round.rpt]
  # Only the pins over the target go behind the buffer, so that a load near the driver keeps its path.
  set loads [dict create]
  foreach {pin slew} $over {
    set net [$block findNet [get_full_name [[sta::find_pin $pin] net]]]
    if {[$net getWire] eq "NULL"} {
      error "$pin: over the slew target on a net without a routed wire"
    }
    dict lappend loads [$net getName] $pin
    puts $report [format "round %d: %s at %.1f ps on %s" $round $pin $slew [$net getName]]
  }
  set nets [dict create]
  set requests [dict create]
  dict for {net_name pins} $loads {
    set net [$block findNet $net_name]
    set point [longest_segment [$net getWire]]
    if {$point eq ""} {
      error "$net_name: no routed segment beside the partitions for a buffer"
    }
    lassign $point x y
    incr channel_buffers
    # insert_buffer appends a number to the name that it is given.
    set name channel_buffer_$channel_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap pin $pins {sta::find_pin $pin}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    dict set nets $net_name $net
    foreach iterm [$net getITerms] {
      if {[string match ${name}* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
        set new_net [[$buffer findITerm Y] getNet]
        dict set nets [$new_net getName] $new_net
        dict set requests [$buffer getName] [list $x $y]
      }
    }
    puts $report [format "round %d: a buffer at (%.2f, %.2f) on %s before %d pins" $round \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net_name [llength $pins]]
  }
  detailed_placement
  # A buffer that legalization put far from its wire would not mend the net.
  dict for {name request} $requests {
    lassign $request x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set shift [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
    puts $report [format "round %d: %s legalized at (%.2f, %.2f), %.2f um from its place" $round $name \
      [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] $shift]
    if {$shift > 5.0} {
      error "$name went $shift um from its place on the wire"
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file [congestion_report $prefix.congestion_channel_$round.rpt]
  detailed_route \
    -output_drc $prefix.channel_drc_$round.rpt \
    -verbose 1
}
puts $report "channel buffers added $channel_buffers"
# find_timing_paths gives the worst path of each group, so the worst of them is taken.
puts $report [format "after the channel buffers: setup at SS %.1f ps, hold at FF %.1f ps" \
  [expr {1e12 * [tcl::mathfunc::min 1.0 {*}[lmap path [find_timing_paths -path_delay max -scenes ss] {$path slack}]]}] \
  [expr {1e12 * [tcl::mathfunc::min 1.0 {*}[lmap path [find_timing_paths -path_delay min -scenes ff] {$path slack}]]}]]

# FILL AND SUPPLIES
# global_connect leaves the dont_touch trunk, driver and group stages of the tree stage alone, so their
# supply pins are joined here.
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
