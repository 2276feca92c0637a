# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "vmac_lane.sdc: unknown mode $mode"
}

# CLK
set clock_period [expr {$mode eq "shift" ? 10000.0 : 1017.25}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Hold scan_en at its value in each mode, 0 in operation and 1 while the chains shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# CLOCK GATES WHILE SHIFTING
# scan_en also drives the test enable (SE) of every clock gate, and OpenSTA passes no clock edge through an ICG
# cell whose SE is held at 1, so each register behind a gate would have no clock in this mode and none of its
# paths, scan hops included, would be timed. On silicon the held 1 opens the gate; holding SE at 0 on the gates'
# own pins opens it in the timer as well, with the clock and enable still timed, so every register is clocked.
# The timer warns on each of these pins, held against the 1 propagated from scan_en (message 1521); they are the
# only pins so held here, and the warning is suppressed for the session.
if {$mode eq "shift"} {
  set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $clock_gates]} {
    suppress_msg 1521
    # Opens every clock gate while shifting: see CLOCK GATES WHILE SHIFTING just above.
    set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "name == SE"]
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take 10% on each side instead of 5%.
foreach macro {fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT DRIVERS AND LOADS
# Timing views are written with SDC_PORT_DRIVE set to 0, since a driving cell on clk would enter every arc.
set port_drive 1
if {[info exists ::env(SDC_PORT_DRIVE)]} {
  set port_drive $::env(SDC_PORT_DRIVE)
}
if {[info exists ::SDC_PORT_DRIVE]} {
  set port_drive $::SDC_PORT_DRIVE
}
if {$port_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# BOUNDARY
# Every port is registered inside, so the segment outside gets 70% of the period and the one inside 30%.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set boundary_inputs [get_ports -filter {direction == input && full_name != clk && full_name !~ ft_in_*} *]
set boundary_outputs [get_ports -filter {direction == output && full_name !~ ft_out_*} *]
set boundary_delay [expr {0.70 * $clock_period}]
set_input_delay {*}$clk_arrival -max $boundary_delay $boundary_inputs
set_input_delay {*}$clk_arrival -min 0 $boundary_inputs
set_output_delay {*}$clk_arrival -max $boundary_delay $boundary_outputs
set_output_delay {*}$clk_arrival -min 0 $boundary_outputs

# FEEDTHROUGH
# ft_in_* to ft_out_* is a combinational bus that a far lane sends through this one to the readout. It has no
# register here, so the two outside segments get 35% of the period each and the crossing of the lane keeps 30%.
set feedthrough_delay [expr {0.35 * $clock_period}]
set_input_delay {*}$clk_arrival -max $feedthrough_delay [get_ports ft_in_*]
set_input_delay {*}$clk_arrival -min 0 [get_ports ft_in_*]
set_output_delay {*}$clk_arrival -max $feedthrough_delay [get_ports ft_out_*]
set_output_delay {*}$clk_arrival -min 0 [get_ports ft_out_*]
