source flow/load.tcl
source flow/corners.tcl
source flow/route_report.tcl
source flow/hold.tcl
define_slow_fast_scenes
load_design $::env(IN_ODB)
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 to M6, so M5 is the better guess.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SCAN ENABLE TREE
# The SDC holds scan_en constant in both modes, so placement left its net of every flop unbuffered. It is
# repaired here with the constant lifted, and the SDC read again after the tree puts it back.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked apart from the flops. Their clock pins
# are taken off the net here and hung on the register tree afterwards.
set sram_pins [dict create]
foreach pin [sram_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
  $iterm disconnect
}

# TREE
# Leaf clusters of at most 20 flops within 20 um. With 40 um, the far flops of a stretched lane cluster saw
# 87 ps of clock slew at SS on the global route. No dummy loads: in the lane they were 148 cells and took
# 22 hold cells more, while without them the port registers moved 1.4 ps further from the mean (limit
# 50.9 ps) and setup at global route 1 ps lower (run 022).
clock_tree_synthesis \
  -dont_use_dummy_load \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets \
  -apply_ndr none

# SRAM LEAVES
# Each SRAM gets a clock buffer of its own, driven from two levels above the nearest leaf of the ungated
# tree, so that it is clocked one stage ahead of the flops without loading their leaf. The earlier clock
# gives the SRAM read paths time and the SRAM inputs hold.
proc ungated_leaf {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    return 0
  }
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves [lmap net [$block getNets] {
  if {![ungated_leaf $net]} continue
  set net
}]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {sram iterms} $sram_pins {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_distance 1e30
  foreach net $leaves {
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set nearest $net
      set best_distance $distance
    }
  }
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  set grandparent_driver [$parent getFirstOutput]
  if {$grandparent_driver ne "NULL" && [string match {BUF*} [[[$grandparent_driver getInst] getMaster] getName]]} {
    set parent [[[$grandparent_driver getInst] findITerm A] getNet]
  }
  set name [string map {. _ [ _ ] _ \\ {}} $sram]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
  set leaf [odb::dbNet_create $block clknet_sram_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: own leaf buffer on %s, beside %s" $sram [$parent getName] [$nearest getName]]
}
detailed_placement
estimate_parasitics -placement

# NON-DEFAULT RULE
# Clock nets keep twice the spacing on M4 to M6, where the tree runs. The kit's width tables allow no
# wire of double width on M2 to M6 (M4 takes 0.024, then 0.12 um), and doubled wires broke the
# rectangle-only rule at every bend and pin, so the width stays the default. M2 and M3, which reach the
# pins, keep the default rule.
create_ndr -name clock_spacing -width {M4 0.024 M5 0.024 M6 0.032} -spacing {M4 0.048 M5 0.048 M6 0.064}
assign_ndr -ndr clock_spacing -all_clocks

# INSERTION DELAY
# Every partition is built to the same mean insertion delay at SS, so that the top balances its own
# registers to one figure. A shorter tree gets buffers at its root, each worth about 20 ps, and the one
# nearest the port is then sized for the closest match.
set insertion_delay 215.0
set ::clock_tree_built 1
set clock_port_net [[$block findBTerm clk] getNet]
set root_buffers 0
while {[mean_clock_arrival clk ss] < $insertion_delay - 10.0} {
  incr root_buffers
  insert_buffer -net [$clock_port_net getName] -buffer_cell BUFx8_ASAP7_75t_L \
    -buffer_name clkbuf_root_$root_buffers -net_name clknet_root_$root_buffers
  detailed_placement
  estimate_parasitics -placement
}
if {$root_buffers} {
  set first_buffer [[lindex [$clock_port_net getITerms] 0] getInst]
  set best_error 1e30
  foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell [$first_buffer getName] $master
    estimate_parasitics -placement
    set error [expr {abs([mean_clock_arrival clk ss] - $insertion_delay)}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  replace_cell [$first_buffer getName] $best_master
  detailed_placement
  estimate_parasitics -placement
}
puts [format "insertion delay at SS %.1f ps with %d root buffers" [mean_clock_arrival clk ss] $root_buffers]
assign_ndr -ndr clock_spacing -all_clocks
write_db $out_dir/4_1_tree.odb

# PORT BUDGETS AFTER THE TREE
# The SDC's port delays now count from the mean clock arrival at the flops.
read_sdc $::env(SDC)
estimate_parasitics -placement

# HOLD CELLS
# The kit's delay cells are barred with the other fractional-drive cells, but give hold repair three times
# the delay per cell of a buffer. With buffers the readout's bus inputs overflowed in global routing.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# SRAM INPUT HOLD
# The SRAM inputs need about 50 ps of hold. Their delay goes right in front of each pin, because the
# repair below would buffer at the driver and slow the functional paths that share the net.
set hold_buffer HB4xp67_ASAP7_75t_L
set sram_hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
    for {set count 0} {$count < 6 && [get_property $pin slack_min] < 10.0} {incr count} {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      incr sram_hold_buffers
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_hold_$sram_hold_buffers -net_name sram_hold_net_$sram_hold_buffers
    }
  }
}
puts "SRAM input hold: $sram_hold_buffers buffers"

# TIMING REPAIR
# Setup at SS, hold at FF, with margins for the change from estimated to extracted wires. The SRAM inputs
# need about 50 ps of hold at every corner, and the input ports have none outside, so both take delay.
repair_timing -setup -setup_margin 20
repair_hold -max_buffer_percent 40

# PORT BUFFERS
# A port whose only load is now a delay cell keeps that cell as its buffer; the hold that the buffer gave
# is repaired again.
if {[remove_port_buffers_behind_hold]} {
  estimate_parasitics -placement
  repair_hold -max_buffer_percent 40
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set stage 4_cts
report_clock_tree $out_dir/$stage.clock.txt
report_slack_summary $out_dir/$stage.summary.txt
source flow/report.tcl
report_checks -path_delay min -scenes ff -format end -group_path_count 20 > $out_dir/$stage.hold.txt
report_checks -path_delay min -scenes ff -fields {slew cap input_pins} -digits 1 -group_path_count 3 >> $out_dir/$stage.hold.txt
report_worst_slack -min -digits 1 >> $out_dir/$stage.hold.txt
write_db $out_dir/4_cts.odb
