# SESSION
set corner [string toupper $::env(CORRELATE_CORNER)]
set mode $::env(CORRELATE_MODE)
set flat_dir $::env(FLAT_DIR)
set sdc $::env(CORRELATE_SDC)
set prefix $::env(CORRELATE_PREFIX)
set start [clock seconds]
sta::set_thread_count $::env(THREADS)
source flow/corners.tcl
source flow/model.tcl
suppress_msg 1212

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc stop_on_failures {} {
  if {[llength $::failures]} {
    puts "FAIL: [llength $::failures] problems, nothing written"
    exit 1
  }
}

proc abort {message} {
  fail $message
  stop_on_failures
}

# CHECKED COMMANDS
# Runs a loading command with its messages captured. An error, or any warning, fails the session, since a
# model or netlist read with warnings is not the one meant.
proc checked {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    abort "$label: $error"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $messages]
  if {$warnings} {
    fail "$label gave $warnings warnings, the first: [lindex [regexp -inline -line {^(?:Warning|Error).*$} $messages] 0]"
  }
}

proc read_corner_liberty {corner} {
  foreach file [corner_liberty $corner] {
    checked "read_liberty $file" { read_liberty $file }
  }
}

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    abort "$file is missing or empty"
  }
}

# FLAT LAYOUT
# A partition alone, or the top with the partitions' netlists and extractions at every copy, as flat timing
# reads them. Every level must come from its extracted final database. The top's extraction is read
# first, as flat timing does. In the other order the nets at the partition pins time differently (2.7 ps
# instead of 14.3 ps of hold at u_regs.special_flag[0] at FF).
proc read_flat {flat_dir level} {
  if {$level eq "vmac"} {
    set copies {vmac {{}} vmac_lane {u_lane0 u_lane1 u_lane2 u_lane3} vmac_readout {u_readout}}
  } else {
    set copies [list $level {{}}]
  }
  dict for {netlist paths} $copies {
    foreach suffix {v spef source} {
      require_file $flat_dir/$netlist.$suffix
    }
    set stream [open $flat_dir/$netlist.source]
    set record [read $stream]
    close $stream
    if {[dict get $record parasitics] ne "extracted"} {
      fail "$netlist comes from [dict get $record stage] with [dict get $record parasitics] wires, not an extraction"
    }
    checked "read_verilog $netlist" { read_verilog $flat_dir/$netlist.v }
  }
  checked "link_design $level" { link_design $level }

  dict for {netlist paths} $copies {
    foreach path $paths {
      if {$path eq ""} {
        checked "read_spef $netlist" { read_spef $flat_dir/$netlist.spef }
      } else {
        checked "read_spef $netlist at $path" { read_spef -path $path $flat_dir/$netlist.spef }
      }
    }
  }
}

# The partitions' constraints give the SRAMs, which have only a typical view, 10% instead of 5%. The top's
# constraints don't, so flat timing of the top sets them again.
proc sram_derates {} {
  foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# A file is written under another name and renamed, so that a session that stops leaves none behind.
proc write_lines {file lines} {
  set stream [open $file.new w]
  puts $stream [join $lines "\n"]
  close $stream
  file rename -force $file.new $file
}

# PORT OFFSETS
# The clocks' source-edge offsets that ::model::interpose put in for the reference pins.
proc write_offsets {file} {
  if {![dict size $::model::offsets]} {
    abort "no port delay named a reference pin, so no offsets were measured"
  }
  write_lines $file [lmap {clock offset} $::model::offsets {string cat $clock "\t" $offset}]
}

proc read_offsets {file} {
  require_file $file
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] clock offset
    dict set ::model::offsets $clock $offset
  }
  close $stream
}

# Preset offsets are only used where the SDC's at_mean_arrival found a register clock pin to name. Where
# it didn't, the budget would silently count from the clock's source edge.
proc require_offsets_used {preset} {
  if {$::model::offsets ne $preset} {
    fail "the constraints measured clock offsets of their own ([dict keys $::model::offsets]) besides [dict keys $preset]"
  }
  dict for {clock offset} $preset {
    if {![llength [array names ::clock_arrival::chosen $clock,*]]} {
      fail "the budgets on $clock named no reference pin, so its offset of $offset ps was not applied"
    }
  }
}

# CROSSING GROUPS
# The list of flat timing, read from its script so that both checks time the same groups.
proc crossing_groups {} {
  set stream [open tests/flat/flat_timing.tcl]
  set text [read $stream]
  close $stream
  if {![regexp {\nset crossings \{\n(.*?)\n\}\n} $text -> groups] || [llength $groups] % 2 || ![llength $groups]} {
    abort "tests/flat/flat_timing.tcl has no crossings list"
  }
  return $groups
}

# {setup hold} in ps of the worst path through any of the pins, "none" where no path is timed.
proc worst_through {patterns} {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    fail "no pin matches $patterns"
    return {none none}
  }
  set worst {}
  foreach side {max min} {
    set value none
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($value eq "none" || $slack < $value)} {
        set value $slack
      }
    }
    lappend worst [expr {$value eq "none" ? "none" : [format %.2f $value]}]
  }
  return $worst
}
