# CLOCKED REGISTERS
# Reads one level's final netlist and extraction, as flat timing exports them (a partition alone, or the top
# with every partition), with the level's own constraints in one mode, and fails unless every register's
# clock pin gets a rising clock edge. OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, and then reports no path at all to the registers behind it rather than an unclocked pin;
# check_setup says nothing of them. Every register of the design is clocked on the rising edge, the
# lock-up latches close on it, so a clock pin without a rising arrival is a register that no analysis times.
#
# In shift mode it also reports the worst hold path at its corner that ends at the scan input of a register
# behind a clock gate, and fails if there is none; its slack is judged by sign-off, not here.
#
# Settings: CLOCKED_LEVEL, CLOCKED_MODE, CLOCKED_CORNER, CLOCKED_SDC, CLOCKED_OUT (the report), FLAT_DIR,
# THREADS, FLOW_HOME. The netlist loader of the correlation is reused; it takes its settings by its names.
foreach {name value} [list CORRELATE_CORNER $::env(CLOCKED_CORNER) CORRELATE_MODE $::env(CLOCKED_MODE) \
    CORRELATE_SDC $::env(CLOCKED_SDC) CORRELATE_PREFIX $::env(CLOCKED_OUT)] {
  set ::env($name) $value
}
source tests/correlation/load.tcl
set level $::env(CLOCKED_LEVEL)
set out $::env(CLOCKED_OUT)
if {$level ni {vmac vmac_lane vmac_readout} || $corner ni {SS TT FF} || $mode ni {func shift}} {
  abort "clocked.tcl: level $level, corner $corner or mode $mode is unknown"
}
require_file $sdc

read_corner_liberty $corner
read_flat $flat_dir $level
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
checked "read_sdc $sdc" { read_sdc $sdc }
if {$level eq "vmac"} {
  sram_derates
}

# EVERY REGISTER CLOCKED
set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
  abort "no register clock pin found in $level"
}
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase "*inf*" $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
set lines [list "level $level, mode $mode, corner $corner, constraints $sdc" \
  "register clock pins: [llength $clock_pins]" "without a rising clock edge: [llength $unclocked]"]
foreach pin [lrange $unclocked 0 19] {
  lappend lines "  $pin"
}
if {[llength $unclocked] > 20} {
  lappend lines "  ... and [expr {[llength $unclocked] - 20}] more"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] of [llength $clock_pins] register clock pins of $level get no rising clock edge in $mode mode"
}

# REGISTERS BEHIND THE CLOCK GATES
# Traced from each gate's output through the clock tree's buffers and inverters to the register clock pins.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set behind {}
set todo [get_pins -quiet -of_objects $gates -filter "name == GCLK"]
while {[llength $todo]} {
  set pin [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $load is_register_clock]} {
      lappend behind $cell
    } else {
      set master [get_property $cell liberty_cell]
      if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        lappend todo {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
}
lappend lines "clock gates: [llength $gates], registers behind them: [llength $behind]"
# While shifting, their scan inputs are live, so a timed hold path must end at one of them.
set scan_inputs [get_pins -quiet -of_objects $behind -filter "name == SI"]
if {$mode eq "shift" && [llength $scan_inputs]} {
  lappend lines "" "worst hold path to the scan input of a register behind a clock gate:"
  sta::redirect_string_begin
  report_checks -path_delay min -to $scan_inputs -format full -digits 2
  set report [sta::redirect_string_end]
  lappend lines $report
  if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
    fail "no timed hold path ends at the scan input of any of the [llength $behind] registers behind a clock gate"
  }
}

write_lines $out $lines
puts [join $lines "\n"]
stop_on_failures
puts "PASS: every register clock pin of $level gets a rising clock edge in $mode mode"
