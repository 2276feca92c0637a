# TIMING MODEL WRITER
# Procedures of the project's model writer, sourced in an openroad or sta session that holds one corner's
# Liberty, a level's netlist and its extraction. It measures, with the level's constraints and derates,
# what each arc of the level's timing model must carry, and writes the figures for flow/model_lib.py, which
# writes the Liberty views. The plan's section on timing models says why the models are written so.
#
# write_timing_model sets the constraints' derates aside while it times the level (it moves them out of the
# SDC and back), keeps one clock-to-output, the late one, for both analyses, and times each check at an ideal
# clock and data slew. Here it gives only the structure of the model: which ports carry which arcs against
# which clock, and each pin's capacitance. The figures come from the level's own slacks, with the derates:
#   setup constraint = period - setup slack      (late data, early clock)
#   hold constraint  = - hold slack              (early data, late clock)
#   late clock-to-output and combinational delay = period - setup slack at the output
#   early clock-to-output and combinational delay = hold slack at the output
# with every port's delay 0 against its clock, no clock uncertainty, and the port slews and loads of each
# point of the tables.

namespace eval ::model {
  variable port_clocks {}
  variable offsets {}
  # Points of the tables: the clock pin's slew, a data input's slew (ps) and an output's load (fF).
  variable clock_slews {2 15 60}
  variable data_slews {5 30 80 160 320}
  # The kit's cells allow 320 ps of slew at every corner.
  variable max_slew 320.0
  # The port driver of the sign-off configurations
  variable clock_driver BUFx4_ASAP7_75t_L
  # Ports whose only bound is a set_max_delay, such as asynchronous resets: the model gives them no check.
  variable asynchronous {}
  variable loads {1.44 5.76 11.52 23.04 46.08 92.16}
}

# PORT DELAYS
# The constraints set port budgets against a register's clock pin (-reference_pin), which OpenSTA can neither
# replace nor unset, and which a model of the level has no pin for. Before the SDC is read, interpose
# replaces set_input_delay and set_output_delay: each keeps the clocks that a port's delays name, and drops
# the reference pin for a fixed offset from the clock's source edge, the offset given for that clock in
# ::model::offsets or else the level's mean clock arrival, measured once.
proc ::model::interpose {} {
  if {[info commands ::model::original_set_input_delay] ne ""} return
  rename ::set_input_delay ::model::original_set_input_delay
  rename ::set_output_delay ::model::original_set_output_delay
  proc ::set_input_delay {args} { ::model::port_delay ::model::original_set_input_delay $args }
  proc ::set_output_delay {args} { ::model::port_delay ::model::original_set_output_delay $args }
}

proc ::model::port_delay {command arguments} {
  variable port_clocks
  variable offsets
  set kept {}
  set positional {}
  set clock ""
  set referenced 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock { incr i; set clock [lindex $arguments $i]; lappend kept -clock $clock }
      -reference_pin { incr i; set referenced 1 }
      -rise - -fall - -max - -min - -clock_fall - -add_delay - -source_latency_included - -network_latency_included {
        lappend kept $word
      }
      default { lappend positional $word }
    }
  }
  if {[llength $positional] != 2} {
    error "model.tcl: can't read the port delay '$arguments'"
  }
  lassign $positional delay objects
  # An input's arrival counts from the reference pin's clock, and an output's requirement too, so the offset
  # adds to an input delay and comes off an output delay.
  if {$referenced} {
    set name [get_name [sta::get_clock_error clock $clock]]
    if {![dict exists $offsets $name]} {
      dict set offsets $name [mean_clock_arrival $name]
    }
    set sign [expr {$command eq "::model::original_set_output_delay" ? -1 : 1}]
    set delay [expr {$delay + $sign * [dict get $offsets $name]}]
  }
  if {$clock ne ""} {
    set name [get_name [sta::get_clock_error clock $clock]]
    foreach object $objects {
      if {[catch {get_full_name $object} port]} { set port $object }
      if {[dict exists $port_clocks $port]} {
        if {$name ni [dict get $port_clocks $port]} { dict lappend port_clocks $port $name }
      } else {
        dict set port_clocks $port [list $name]
      }
    }
  }
  $command {*}$kept $delay $objects
}

# STRUCTURE
# {port {{related timing_type} ...}} of the model that write_timing_model writes from the session as it is,
# and that file, which model_lib.py reads for the ports, buses and capacitances.
proc ::model::structure {level file} {
  write_timing_model -library_name ${level}_structure -cell_name $level $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set arcs {}
  set pin ""
  set related ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$pin eq ""} { error "model.tcl: an arc outside a pin in $file" }
      dict lappend arcs $pin [list $related $type]
      set related ""
    }
  }
  return $arcs
}

proc ::model::slack {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return inf }
  return $value
}

# MEASURE
# Writes one line a port and point of the tables to file, and the clocks, after the SDC of the mode has been
# read. Ports whose checks go to registers of more than one clock are timed a clock at a time. The script
# parasitics reads the level's extraction again.
proc ::model::measure {level file structure_file parasitics} {
  variable port_clocks
  variable clock_slews
  variable data_slews
  variable loads
  set arcs [structure $level $structure_file]

  set stream [open $file w]
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    lappend clock_ports {*}$sources
    puts $stream [join [list clock [get_name $clock] [get_property $clock period] {*}$sources] "\t"]
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # Every timed port counts from its clocks' source edge, with no budget.
  set inputs {}
  set outputs {}
  set split {}
  set feeds {}
  set sources {}
  dict for {port kinds} $arcs {
    foreach kind $kinds {
      if {[lindex $kind 1] eq "combinational"} { lappend sources [lindex $kind 0] }
    }
  }
  variable asynchronous
  variable max_slew
  foreach port $asynchronous {
    puts $stream [join [list asynchronous $port] "\t"]
  }
  dict for {port kinds} $arcs {
    if {$port in $clock_ports || $port in $asynchronous} continue
    if {![llength $kinds] && $port ni $sources} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    set clocks {}
    foreach kind $kinds {
      lassign $kind related type
      if {$type in {combinational min_clock_tree_path max_clock_tree_path}} continue
      foreach clock [all_clocks] {
        if {$related in [lmap pin [get_property $clock sources] {get_full_name $pin}]} {
          lappend clocks [get_name $clock]
        }
      }
    }
    set clocks [lsort -unique $clocks]
    if {[dict exists $port_clocks $port]} {
      set clocks [lsort -unique [concat $clocks [dict get $port_clocks $port]]]
    }
    if {![llength $clocks]} {
      error "model.tcl: $port has arcs but no clock"
    }
    # An input that only feeds combinational arcs is timed from its own delay and slew, and has no line.
    set first 1
    foreach clock $clocks {
      set add [expr {$first ? {} : {-add_delay}}]
      if {$direction eq "input"} {
        ::model::original_set_input_delay {*}$add -clock $clock 0 $object
      } else {
        ::model::original_set_output_delay {*}$add -clock $clock 0 $object
      }
      set first 0
    }
    if {![llength $kinds]} {
      lappend feeds $port
      continue
    }
    puts $stream [join [list port $port $direction [join $clocks ,] [join [lmap kind $kinds {join $kind :}] ,]] "\t"]
    if {$direction eq "input"} {
      lappend inputs $port
      set checked [lsort -unique [lmap kind $kinds {
        if {[lindex $kind 1] ni {setup_rising hold_rising setup_falling hold_falling}} continue
        lindex $kind 0
      }]]
      if {[llength $checked] > 1} { lappend split $port }
    } else {
      lappend outputs $port
    }
  }

  set data_inputs [get_ports -quiet [concat $inputs $feeds]]
  set clock_objects [get_ports -quiet $clock_ports]
  set output_objects [get_ports -quiet $outputs]
  foreach load $loads {
    # A load set after the first timing update leaves the port's net without its parasitics until they are
    # read again (the output's wire delay and capacitance then go missing).
    if {[llength $output_objects]} {
      set_load $load $output_objects
      uplevel #0 $parasitics
    }
    foreach clock_slew $clock_slews {
      if {[llength $clock_objects]} { set_input_transition $clock_slew $clock_objects }
      foreach data_slew $data_slews {
        if {[llength $data_inputs]} { set_input_transition $data_slew $data_inputs }
        set point [list $clock_slew $data_slew $load]
        foreach port [concat $inputs $outputs] {
          set object [get_ports $port]
          set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            slack $object $property
          }]
          if {$port in $outputs} {
            lappend values {*}[lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
              get_property $object $property
            }]
          }
          puts $stream [join [list value {*}$point $port all {*}$values] "\t"]
        }
        # A port with checks against more than one clock: each clock's registers apart.
        foreach port $split {
          foreach clock [all_clocks] {
            set values {}
            foreach side {max min} {
              foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
                set value inf
                foreach end $ends {
                  if {[$end is_unconstrained]} continue
                  set value [sta::time_sta_ui [$end slack]]
                }
                lappend values $value
              }
            }
            puts $stream [join [list value {*}$point $port [get_name $clock] {*}$values] "\t"]
          }
        }
      }
    }
  }

  # LIMITS
  # At the largest data slew, each input's worst slew on the cell pins that it drives inside the level: the
  # view's max_transition keeps that within the cells' limit. The early view takes the cells' pin
  # capacitance alone, without the wire inside.
  foreach port [concat $inputs $feeds] {
    set net [get_nets -quiet $port]
    if {![llength $net]} {
      error "model.tcl: no net carries the name of the port $port"
    }
    set worst 0.0
    set capacitance 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set library_cell [get_property [get_cells -of_objects $pin] liberty_cell]
      foreach library_pin [get_lib_pins -quiet -of_objects $library_cell] {
        if {[get_name $library_pin] eq [get_property $pin lib_pin_name]} {
          set capacitance [expr {$capacitance + [get_property $library_pin capacitance]}]
        }
      }
    }
    set degradation [expr {max(0.0, $worst - [lindex $data_slews end])}]
    puts $stream [join [list limit $port [format %.4f $capacitance] [format %.2f [expr {$max_slew - $degradation}]]] "\t"]
  }

  # CLOCK PINS
  # The wire behind a clock pin shields part of its capacitance from the driver, so the whole net's
  # capacitance would make the clock late. The slew that the sign-off driver gives at the pin, on the
  # extracted net, is written with the driver's Liberty, where model_lib.py finds the effective capacitance.
  variable clock_driver
  set library [get_property [lindex [get_lib_cells */$clock_driver] 0] library]
  foreach port $clock_ports {
    set object [get_ports $port]
    set_driving_cell -lib_cell $clock_driver -pin Y -input_transition_rise 0 -input_transition_fall 0 $object
    uplevel #0 $parasitics
    puts $stream [join [list clock_drive $port $clock_driver [get_property $library filename] \
      [get_property $object slew_max_rise] [get_property $object slew_max_fall]] "\t"]
  }
  close $stream
}

