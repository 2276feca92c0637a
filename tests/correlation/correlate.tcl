source tests/correlation/load.tcl
set side $::env(CORRELATE_SIDE)
set level $::env(CORRELATE_LEVEL)

if {$side ni {flat model} || $level ni {vmac vmac_lane vmac_readout} || $corner ni {SS TT FF} || $mode ni {func shift}} {
  abort "correlate.tcl: side $side, level $level, corner $corner or mode $mode is unknown"
}
require_file $sdc

# LIBERTY
read_corner_liberty $corner

# FLAT LAYOUT
if {$side eq "flat"} {
  read_flat $flat_dir $level
}

# MODEL VIEWS
# bare: one view for both analyses, with no derates inside, so the level's constraints derate its delay
# arcs. derated: a late view for setup and an early view for hold, which carry their derates.
if {$side eq "model"} {
  set convention $::env(CORRELATE_CONVENTION)
  set views $::env(CORRELATE_VIEWS)
  set count [dict get {bare 1 derated 2} $convention]
  if {[llength $views] != $count} {
    abort "the $convention convention takes $count views, not '$views'"
  }
  foreach view $views {
    require_file $view
    checked "read_liberty $view" { read_liberty $view }
  }

  # Each view must hold the level's cell. A view without it would leave its analysis on the other view.
  foreach view $views {
    set libraries [lmap library [get_libs *] {
      expr {[get_property $library filename] eq $view ? [get_name $library] : [continue]}
    }]
    if {[llength $libraries] != 1 || ![llength [get_lib_cells -quiet [lindex $libraries 0]/$level]]} {
      fail "$view holds no cell $level"
    }
  }
  stop_on_failures
}

# WRAPPER
# A module with exactly the level's ports, from the header of its netlist, around one instance of the model.
if {$side eq "model"} {
  set netlist $flat_dir/$level.v
  require_file $netlist
  set stream [open $netlist]
  set header ""
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {$header eq "" ? [regexp "^module $level \\(" $line] : ![string match "*);" $header]} {
      append header $line
    } elseif {[regexp {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\S+;$} $line]} {
      lappend declarations [string trim $line]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  if {![regexp "^module $level \\((\[^)\]*)\\);" $header -> names]} {
    abort "$netlist holds no module $level"
  }
  set names [string map {, " "} $names]
  set declared [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
  if {![llength $names] || [lsort $names] ne [lsort $declared]} {
    abort "the header of $netlist lists [llength $names] ports and declares [llength $declared]"
  }
  set wrapper $prefix.wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${level}_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $stream "  $declaration"
  }
  puts $stream "  $level u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  checked "read_verilog $wrapper" { read_verilog $wrapper }
  checked "link_design ${level}_wrapper" { link_design ${level}_wrapper }

  # The views list the supplies as plain input pins, which the netlist has no ports for.
  set model_pins [lmap pin [get_pins u_model/*] {get_name $pin}]
  set port_bits [lmap port [get_ports *] {get_name $port}]
  set model_only [lmap pin $model_pins {expr {$pin in $port_bits ? [continue] : $pin}}]
  set netlist_only [lmap port $port_bits {expr {$port in $model_pins ? [continue] : $port}}]
  if {[get_property [get_cells u_model] ref_name] ne $level} {
    fail "u_model is linked to [get_property [get_cells u_model] ref_name], not $level"
  }
  if {[llength $netlist_only]} {
    fail "[llength $netlist_only] ports have no pin on the model: [lrange $netlist_only 0 9]"
  }
  if {[llength [lmap pin $model_only {expr {$pin in {VDD VSS} ? [continue] : $pin}}]]} {
    fail "the model has pins that the netlist lacks: [lrange $model_only 0 9]"
  } elseif {[llength $model_only]} {
    puts "note: the model has supply pins $model_only as signal pins"
  }
  stop_on_failures
}

# The late view serves the max analysis and the early view the min analysis. Both hold the cell of the
# same name, so the link takes the first and the scene picks each side's library.
if {$side eq "model" && $convention eq "derated"} {
  lassign $views late early
  set cells [corner_liberty $corner]
  checked "define_scene" {
    define_scene model -mode default -liberty_min [concat $cells $early] -liberty_max [concat $cells $late]
  }
}

# CONSTRAINTS
# Both sides time the ports against the same absolute budgets: the flat session measures the clocks'
# offsets once, and the model session takes them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$side eq "model"} {
  set ::SDC_CONTEXT model
  read_offsets $prefix.offsets
  set preset $::model::offsets
}
::model::interpose
checked "read_sdc $sdc" { read_sdc $sdc }

if {$side eq "flat" && $level eq "vmac"} {
  sram_derates
}
# The derated views already hold the level's derates, so the constraints' derates are taken off the model.
if {$side eq "model" && $convention eq "derated"} {
  foreach analysis {early late} {
    set_timing_derate -$analysis -cell_delay 1.0 [get_cells u_model]
    set_timing_derate -$analysis -cell_check 1.0 [get_cells u_model]
  }
}
if {$side eq "model"} {
  require_offsets_used $preset
}
stop_on_failures

# PORT SLACKS
# A clock source, a port held by case analysis and a port that reaches no cell are marked, so that the
# comparison leaves them out. OpenSTA gives an input without loads a finite slack against no check.
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $name]
  set direction [get_property $port direction]
  set net [get_nets -quiet $name]
  set role data
  if {[sta::is_clock_src $pin]} {
    set role clock
  } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
    set role constant
  } elseif {$net eq "" || ![llength [concat \
      [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"] \
      [get_ports -quiet -of_objects $net -filter "direction != $direction"]]]} {
    set role unconnected
  }
  set slacks [lmap property {slack_max slack_min} {
    set value [get_property $port $property]
    expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "none"}
  }]
  lappend rows [join [list $name $direction $role {*}$slacks] "\t"]
}
if {![llength $rows]} {
  abort "the design has no ports"
}

# CROSSINGS
# The flat top also gives the partition crossings, which crossings.tcl sets beside the partitions' views.
set crossings {}
if {$side eq "flat" && $level eq "vmac"} {
  foreach {title pins} [crossing_groups] {
    lappend crossings [join [list $title {*}[worst_through $pins]] "\t"]
  }
}
stop_on_failures

# WRITE
# The slacks go last, since make takes them as the session's product.
if {$side eq "flat"} {
  write_offsets $prefix.offsets
}
if {[llength $crossings]} {
  write_lines $prefix.crossings.tsv $crossings
}
set seconds [expr {[clock seconds] - $start}]
write_lines $prefix.$side.tsv [linsert $rows 0 "# $level $corner $mode $side $seconds s"]
puts "$level $corner $mode $side: [llength $rows] ports in $seconds s"
