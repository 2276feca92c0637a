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

# LANE BUS MINIMUM BUDGETS
# Only the lanes' output registers drive the lane buses: lanes 1 and 2 directly, lanes 0 and 3 through the
# feedthrough of lane 1 or 2. At FF with the early derate a lane's outputs leave its clock pin no earlier
# than 153.5 ps (rd_valid) and 156.9 ps (rd_data), 30.0 and 33.4 ps after its mean clock arrival of 123.5 ps,
# and the feedthrough takes at least 29.8 ps more (run 026, on the lane of run 025). The derates on the top's
# unshared clock branches to a lane's pin and the readout's (103 to 111 ps each) take 10.5 to 11 ps.
# Less a margin of 5 ps, the near buses get 14 ps and the far buses 40 ps. The top's wire, and the later
# arrival of the lanes' flops than the readout's at FF, are not counted.
set near_bus_min_delay 14
set far_bus_min_delay 40
set_input_delay {*}$clk_arrival -min $near_bus_min_delay [get_ports {lane1_* lane2_*}]
set_input_delay {*}$clk_arrival -min $far_bus_min_delay [get_ports {lane0_* lane3_*}]
