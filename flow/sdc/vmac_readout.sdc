# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "vmac_readout.sdc: unknown mode $mode"
}

# CLK
set clock_period [expr {$mode eq "shift" ? 10000.0 : 1017.25}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Hold scan_en at its value in each mode, 0 in operation and 1 while the chains shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The result queue has only a typical view, so it takes 10% on each side instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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
set boundary_inputs [get_ports -filter {direction == input && full_name != clk} *]
set boundary_outputs [get_ports -filter {direction == output} *]
set boundary_delay [expr {0.70 * $clock_period}]
set_input_delay {*}$clk_arrival -max $boundary_delay $boundary_inputs
set_input_delay {*}$clk_arrival -min 0 $boundary_inputs
set_output_delay {*}$clk_arrival -max $boundary_delay $boundary_outputs
set_output_delay {*}$clk_arrival -min 0 $boundary_outputs

# LANE BUS MINIMUM BUDGET
# The lane buses are launched only by the lanes' output registers, directly or through a neighbour lane's
# feedthrough. In the lanes' fast timing views the earliest output leaves 170.7 ps after the lane's clock
# pin, whose flops have a mean insertion delay of 125.7 ps at FF, so no lane output moves earlier than
# 45.0 ps after the lane's mean clock arrival (run 025). The top's wire adds to that, and so does the top's
# tree, which clocks the lanes' flops 13 to 22 ps after the readout's at FF; neither is counted. Less a
# margin of 5 ps for a rebuilt lane, the buses' minimum input delay is 40 ps. Hold repair still keeps its
# own 10 ps on top. At 30 ps the lane buses kept 625 of their hold cells, because the port registers sit
# up to 23 ps after the reference register, and each repair adds a whole delay cell (run 026).
set lane_bus_min_delay 40
set_input_delay {*}$clk_arrival -min $lane_bus_min_delay [get_ports {lane*_data* lane*_valid}]
