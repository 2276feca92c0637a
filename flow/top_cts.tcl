source flow/load.tcl
source flow/corners.tcl
source flow/route_report.tcl
source flow/top_clock.tcl
define_top_scenes
load_design $::env(IN_ODB)
set block [ord::get_db_block]
set stage_start [clock seconds]

# CLOCK WIRES
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PARTITION CLOCK PINS OFF THE NET
# The tree builder would put the five partitions on a macro tree of their own, with no regard for the
# delay inside them. Their pins are taken off clk here and fed by the corridor trunk below.
set partition_pins [partition_clock_pins]
foreach iterm $partition_pins {
  $iterm disconnect
}

# REGISTER TREES
# clk reaches the top's flops in the west bay, the channels and the corridor. reg_clk reaches only the
# register port in the west bay, so it gets a small tree of its own there.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets \
  -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# Read before the balance below, so that the balance and the later reports see the same port drivers and
# references. The reference register moves with every other flop of the tree.
read_sdc $::env(SDC)
set clock_port_net [[$block findBTerm clk] getNet]
set register_roots [$clock_port_net getITerms]

# CORRIDOR TRUNK
# A chain of BUFx12f along the middle of the south corridor, one stage below each partition's clk pin,
# from the west bay eastward. Each stage feeds the next and a BUFx12f right under its partition's pin.
# The pins join their drivers once the trunk is balanced, since until then only the drivers are timed.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_y [ord::microns_to_dbu [expr {$south_corridor / 2}]]
set driver_y [ord::microns_to_dbu [expr {$south_corridor - 2.0}]]
set taps {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend taps [list $x $iterm]
}
set taps [lsort -integer -index 0 $taps]

set west_stage [odb::dbInst_create $block $trunk_master clkbuf_trunk_west]
set feed [odb::dbNet_create $block clknet_trunk_west]
$feed setSigType CLOCK
[$west_stage findITerm A] connect $clock_port_net
[$west_stage findITerm Y] connect $feed
$west_stage setLocation [ord::microns_to_dbu [expr {$west_bay / 2}]] $trunk_y
$west_stage setPlacementStatus PLACED
set pin_nets [dict create]
foreach tap $taps {
  lassign $tap x iterm
  set name [[$iterm getInst] getName]
  set stage [odb::dbInst_create $block $trunk_master clkbuf_trunk_$name]
  set trunk_net [odb::dbNet_create $block clknet_trunk_$name]
  $trunk_net setSigType CLOCK
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $trunk_net
  $stage setLocation $x $trunk_y
  $stage setPlacementStatus PLACED

  set driver [odb::dbInst_create $block $trunk_master clkbuf_partition_$name]
  set pin_net [odb::dbNet_create $block clknet_partition_$name]
  $pin_net setSigType CLOCK
  [$driver findITerm A] connect $trunk_net
  [$driver findITerm Y] connect $pin_net
  dict set pin_nets $iterm $pin_net
  $driver setLocation $x $driver_y
  $driver setPlacementStatus PLACED
  set feed $trunk_net
}
detailed_placement
estimate_parasitics -placement

# PARTITION SKEW
# The trunk reaches the west partitions first. Each of them gets BUFx4 stages in front of its pin driver
# until the driver's output is within half a stage (about 12 ps) of the latest one at SS. A tighter window
# made the drivers overtake one another and climb without end.
proc driver_arrival {name} {
  return [dict get [pin_clock_arrival clkbuf_partition_$name/Y] ss]
}
# Each stage is put in by hand in front of the given input, under its partition's pin, with a name that
# the trunk's dont_touch below can find.
proc insert_clock_stage {iterm master name x y} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $iterm disconnect
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $iterm connect $net
  $stage setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $stage setPlacementStatus PLACED
}

set padding 0
for {set round 0} {$round < 40} {incr round} {
  set arrivals [dict create]
  dict for {iterm net} $pin_nets {
    set name [[$iterm getInst] getName]
    dict set arrivals $name [driver_arrival $name]
  }
  puts "partition drivers, round $round: $arrivals"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set inserted 0
  dict for {name arrival} $arrivals {
    if {$arrival > $latest - 12.0} continue
    set input [[$block findInst clkbuf_partition_$name] findITerm A]
    lassign [$input getAvgXY] found x y
    incr padding
    insert_clock_stage $input BUFx4_ASAP7_75t_L partition_delay_$padding [ord::dbu_to_microns $x] \
      [expr {[ord::dbu_to_microns $y] - 1.0}]
    incr inserted
  }
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}
puts "partition skew: $padding delay stages"
dict for {iterm net} $pin_nets {
  puts [format "%s driver at SS %.1f ps" [[$iterm getInst] getName] [driver_arrival [[$iterm getInst] getName]]]
}

# PARTITION PINS ON THEIR DRIVERS
dict for {iterm net} $pin_nets {
  $iterm connect $net
}
estimate_parasitics -placement

# TOP FLOP LATENCY
# The top's flops must be clocked with the partitions' flops, which lie one partition tree behind their
# pins. Buffers go between the port and the register tree's root until its mean arrival at SS is within
# 10 ps of that.
set pin_arrivals {}
set tree_latencies {}
dict for {name arrival} [partition_pin_arrivals] {
  lappend pin_arrivals [dict get $arrival ss]
  lappend tree_latencies [partition_tree_latency [[[$block findInst $name] getMaster] getName] ss]
}
set mean_pin [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set mean_tree [expr {[tcl::mathop::+ {*}$tree_latencies] / [llength $tree_latencies]}]
set target [expr {$mean_pin + $mean_tree}]
puts [format "partition pins at SS %.1f ps, their flops %.1f ps" $mean_pin $target]

set root_inputs $register_roots
set root_buffers 0
while {[mean_clock_arrival clk ss] < $target - 10.0 && $root_buffers < 30} {
  incr root_buffers
  foreach input $root_inputs {
    insert_clock_stage $input BUFx8_ASAP7_75t_L root_${root_buffers}_[[$input getInst] getName] \
      [expr {$west_bay / 2}] [expr {$south_corridor + 40.0}]
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "top flops at SS %.1f ps with %d root buffers, target %.1f ps" [mean_clock_arrival clk ss] \
  $root_buffers $target]
write_db $out_dir/4_1_tree.odb

# TRUNK HELD
# Without this, repair swapped and moved trunk and delay stages, and the partition pins drifted by up to
# 55 ps from their balance.
set trunk_cells [get_cells {clkbuf_trunk_* clkbuf_partition_* clkbuf_root_*}]
set_dont_touch $trunk_cells
foreach cell $trunk_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
set clock_report $out_dir/4_cts.partitions.txt
close [open $clock_report w]
report_partition_clocks $clock_report

# TIMING REPAIR
# Setup at SS and hold at FF, with the kit's delay cells freed for hold as in the partitions.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# CLOCK WIRES AT DEFAULT WIDTH
# The partitions' double width and spacing rule is left off here. Assigned before the repair it stopped
# repair_timing at ODB-0445, and assigned after the balance it upset the balance, because the wider wires
# speed up the long trunk stages far more than the short padding stages.

estimate_parasitics -placement
set stage 4_cts
report_clock_tree $out_dir/$stage.clock.txt
report_top_flops $out_dir/$stage.clock.txt
report_checks -path_delay min -scenes ff -format end -group_path_count 20 > $out_dir/$stage.hold.txt
report_checks -path_delay min -scenes ff -fields {slew cap input_pins} -digits 1 -group_path_count 3 >> $out_dir/$stage.hold.txt
report_worst_slack -min -digits 1 >> $out_dir/$stage.hold.txt
report_top_slack $out_dir/$stage.summary.txt
source flow/report.tcl

# The strip is over seven times as wide as it is tall, so the picture is drawn again at a quarter micron a
# pixel to show the cells.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $out_dir/$stage.png
set stream [open $clock_report a]
puts $stream "after repair"
close $stream
report_partition_clocks $clock_report
set stream [open $out_dir/$stage.summary.txt a]
puts $stream [format "stage run time %d s" [expr {[clock seconds] - $stage_start}]]
close $stream
write_db $out_dir/4_cts.odb
