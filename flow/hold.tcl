# HOLD REPAIR BY ENDPOINT KIND
# Functional endpoints are repaired to the flow's hold margin. A scan hop between two flops of one clock
# group (the ungated tree or one gate) is a short wire under a shared clock, and is repaired to
# scan_hop_margin afterwards, on its own. Among the lane's hops that ended within 15 ps of the margin at
# global route, the loss to extraction was 3.3 ps at the 1% tail and 7.2 ps at worst (run 026), so the
# margin stays above the worst. Hops across two groups, and the first hop of a chain, keep the flow's
# margin, since the clock wire error on two unshared branches does not cancel.
set flow_hold_margin 10
set scan_hop_margin 8

proc scan_data_pins {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*} *] -filter {name == SI}]
}

# The clock gate behind a flop's clock pin, through the tree's buffers, or "port" for the ungated tree.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

# SI pins whose chain comes from a flop of the same clock group, through any buffers and delay cells.
proc scan_hop_pins {} {
  set pins {}
  foreach pin [scan_data_pins] {
    set flop [[sta::sta_to_db_pin $pin] getInst]
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match {SDFH*} $master]} {
        if {[clock_group $source] eq [clock_group $flop]} {
          lappend pins $pin
        }
        break
      }
      if {![string match {BUF*} $master] && ![string match {HB*} $master]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $pins
}

proc repair_hold {args} {
  set hop_pins [scan_hop_pins]
  puts "scan hops within a clock group: [llength $hop_pins] of [llength [scan_data_pins]] SI pins"
  if {[llength $hop_pins]} {
    set_false_path -hold -to $hop_pins
  }
  repair_timing -hold -hold_margin $::flow_hold_margin {*}$args
  if {[llength $hop_pins]} {
    unset_path_exceptions -hold -to $hop_pins
    repair_timing -hold -hold_margin $::scan_hop_margin {*}$args
  }
}

# PORT BUFFERS BEHIND HOLD CELLS
# Placement buffers every input port. Where hold repair then puts a delay cell between the port and its
# buffer, the delay cell is the port's only load and serves as its buffer, so the buffer behind it is taken
# out and its loads moved to the delay cell's output. The hold delay that the buffer gave is lost, so the
# caller repairs hold again. Only a buffer whose loads lie within port_buffer_reach of the delay cell goes:
# where the delay cell had to drive the lane's 85 um scan_in[0] wire, global route's repair resized it to
# a buffer and hold at extraction was 12.5 ps below the route's estimate (-2.5 ps, run 035). Returns the
# number of buffers taken out.
set port_buffer_reach 10.0

proc remove_port_buffers_behind_hold {} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} continue
    set delay_cell [[lindex $loads 0] getInst]
    if {![string match {HB*} [[$delay_cell getMaster] getName]]} continue
    set delay_net [[$delay_cell findITerm Y] getNet]
    set next [lmap iterm [$delay_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $next] != 1} continue
    set buffer [[lindex $next 0] getInst]
    if {![string match {input*} [$buffer getName]] || ![string match {BUF*} [[$buffer getMaster] getName]]} continue
    set buffer_net [[$buffer findITerm Y] getNet]
    lassign [$delay_cell getLocation] x y
    set reach 0
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if {[ord::dbu_to_microns $reach] > $::port_buffer_reach} {
      incr kept
      continue
    }
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr removed
  }
  puts "port buffers behind hold cells: $removed taken out, $kept kept for their loads beyond $::port_buffer_reach um"
  return $removed
}
