# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "vmac.sdc: unknown mode $mode"
}

# CLOCKS
# Both clocks shift at 100 MHz. In operation reg_clk runs at 100 MHz too, asynchronous to clk.
set core_period [expr {$mode eq "shift" ? 10000.0 : 1017.25}]
set register_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Only the lanes have clock gates. Where they are read as their views, the views already carry the gated
# registers' arcs, written with the lane's own constraints; where they are read as netlists, as in flat timing
# and in this level's own model writer, their gates are found here.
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

# PARTITION VIEWS
# The partitions' views carry their own derates, so the derates above stay off their arcs. Sign-off reads one
# view a corner and times the other sense of its delays by the bound of flow/sdc/partition_views.tcl. In flat
# timing the partitions are hierarchical and keep the derates above.
set partition_cells [get_cells -quiet {u_lane0 u_lane1 u_lane2 u_lane3 u_readout}]
set partition_views [get_cells -quiet -filter "is_hierarchical == 0" {u_lane0 u_lane1 u_lane2 u_lane3 u_readout}]
if {[llength $partition_views] && [llength $partition_views] != [llength $partition_cells]} {
  error "vmac.sdc: [llength $partition_views] of [llength $partition_cells] partitions are read by their views"
}
if {[llength $partition_views]} {
  source flow/sdc/partition_views.tcl
  set view_sense {early 1.0 late 1.0}
  set signoff_corner ""
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set signoff_corner $::env(SIGNOFF_CORNER)
  }
  if {[info exists ::SIGNOFF_CORNER]} {
    set signoff_corner $::SIGNOFF_CORNER
  }
  if {[dict exists $partition_view_other_sense $signoff_corner]} {
    set view_sense [dict merge $view_sense [dict get $partition_view_other_sense $signoff_corner]]
  }
  set_timing_derate -early -cell_delay [dict get $view_sense early] $partition_views
  set_timing_derate -late -cell_delay [dict get $view_sense late] $partition_views
}

# PORT DRIVERS AND LOADS
# SDC_PORT_DRIVE set to 0 leaves them out, as in the partitions.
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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

proc port_budget {arrival delay patterns} {
  set inputs [get_ports -quiet -filter {direction == input} $patterns]
  set outputs [get_ports -quiet -filter {direction == output} $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $delay $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $delay $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

# SAMPLE, COEFFICIENT AND COMMAND STREAMS
port_budget $clk_arrival 400 {smp_* cof_*}
port_budget $clk_arrival 530 {cmd_*}

# RESULT STREAM
port_budget $clk_arrival 440 {res_*}

# REGISTER PORT
port_budget $reg_clk_arrival 4500 {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}

# SCAN
# Chain 11 shifts on reg_clk and the others on clk. Each pin gets 20% of the period of its chain's clock,
# which is 2000 ps while shifting, since both clocks then run at 10000 ps. Chain 11's pins stay on reg_clk in
# both modes: timed against clk while shifting, its output failed hold by 211 ps in flat timing (run 011).
for {set chain 0} {$chain < 12} {incr chain} {
  set pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain == 11} {
    port_budget $reg_clk_arrival [expr {0.20 * $register_period}] $pins
  } else {
    port_budget $clk_arrival [expr {0.20 * $core_period}] $pins
  }
}

# A wrapper around this level's own timing model has none of the inner pins and cells that the exceptions
# below name, and the model's arcs already carry them.
set inner_pins [expr {![info exists ::SDC_CONTEXT] || $::SDC_CONTEXT ne "model"}]

# RESETS
set reset_stages {
  rst_n     clk     {u_reset_sync.u_core_sync.stage1/D u_reset_sync.u_core_reg_sync.stage1/D}
  reg_rst_n reg_clk {u_reset_sync.u_reg_sync.stage1/D u_reset_sync.u_reg_core_sync.stage1/D}
}
foreach {port clock stages} $reset_stages {
  # The pin is asynchronous. A zero input delay on the clock of its own domain only marks it as constrained,
  # since the bound below replaces the setup check of every path from it and hold is false.
  set_input_delay 0 -clock $clock [get_ports $port]
  if {!$inner_pins} continue
  # Each reset is asynchronous at its pin and enters a synchronizer in both clock domains. Bound its wire to
  # each first stage, so that an assertion arrives within two core cycles.
  set_max_delay 2000 -ignore_clock_latency -from [get_ports $port] -to [get_pins $stages]
  # A hold check has no meaning for an asynchronous level, and the synchronizer settles it.
  set_false_path -hold -from [get_ports $port] -to [get_pins $stages]
}

# REGISTER CROSSING
if {$inner_pins} {
  # The access fields are held on reg_clk from one cycle before the request rises until the acknowledge has
  # come back, so clk reads them only while they are stable. Bound them like the request itself.
  # The core samples them two clk edges after the request can first be caught, so 1 ns (review row R22).
  set held_fields [get_cells {u_regs.held_we u_regs.held_addr* u_regs.held_wdata*}]
  set_max_delay 1000 -ignore_clock_latency -from $held_fields -to [get_clocks clk]
  # Stable when clk reads them, so no hold check.
  set_false_path -hold -from $held_fields -to [get_clocks clk]

  # The read data is loaded on clk in the cycle that raises the acknowledge, and reg_clk reads it only after the
  # acknowledge has passed its synchronizer.
  set held_read_data [get_cells u_regs.held_rdata*]
  set_max_delay 2000 -ignore_clock_latency -from $held_read_data -to [get_clocks reg_clk]
  # Stable when reg_clk reads it, so no hold check.
  set_false_path -hold -from $held_read_data -to [get_clocks reg_clk]

  # The request level enters its synchronizer on clk.
  set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.request] -to [get_pins u_regs.u_request_sync.stage1/D]
  # A level into a synchronizer has no hold check.
  set_false_path -hold -from [get_cells u_regs.request] -to [get_pins u_regs.u_request_sync.stage1/D]

  # The acknowledge level enters its synchronizer on reg_clk.
  set_max_delay 2000 -ignore_clock_latency -from [get_cells u_regs.acknowledge] -to [get_pins u_regs.u_acknowledge_sync.stage1/D]
  # A level into a synchronizer has no hold check.
  set_false_path -hold -from [get_cells u_regs.acknowledge] -to [get_pins u_regs.u_acknowledge_sync.stage1/D]
}
