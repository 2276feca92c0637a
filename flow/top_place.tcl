source flow/load.tcl
load_design $::env(IN_ODB)

# RELEASE
# The regions and the pinned corridor registers served global placement only. With the regions kept, the
# legalizer could not place the cells that repair adds, so both are released before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# TIES
# Synthesis ties every constant of the top to one cell, so the far lanes' unused feedthrough inputs (402
# partition pins) hung on one net across the strip. Each run of up to 16 loads of one instance, in order
# along the edge, gets a tie cell of its own at their middle; a tie for each pin crowded the channels
# (14,666 global-route overflows). The timer still gives these nets a slew over the views' limit, since a
# tie is an open-source driver with no arc (signoff/pending).
proc split_ties {master_name group_size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} continue
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      list [[$iterm getInst] getName] $x $y $iterm
    }]
    set loads [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $loads]]]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] == $group_size || ([llength $group] && [lindex $group end 0] ne [lindex $load 0])} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    set first 1
    foreach group $groups {
      if {$first} {
        set cell $tie
        set first 0
      } else {
        incr count
        set cell [odb::dbInst_create $block $master tie_split_$count]
        set branch [odb::dbNet_create $block tie_net_split_$count]
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $branch }
        }
        foreach load $group {
          set iterm [lindex $load 3]
          $iterm disconnect
          $iterm connect $branch
        }
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
    }
  }
  return $count
}
foreach tie {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
  puts "ties split from $tie: [split_ties $tie 16]"
}
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Repair skips a net held constant, so scan_en, which reaches every flop of the strip, is repaired with
# its case analysis lifted and then held at 0 again, as in the functional mode.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
repair_timing -setup -setup_margin 10

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set stage 3_place
source flow/report.tcl

# The strip is over seven times as wide as it is tall and its cells are sparse, so the picture is drawn again
# at a quarter micron a pixel.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Rows/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $out_dir/3_place.png

# PATHS ALONG THE STRIP
# The worst path of each long top-level transfer, named by the registers or pins at its ends.
set transfers [list \
  "command transport, ingest to hub"  [list -from [get_cells command_*] -to [get_cells u_hub.*]] \
  "broadcast, hub to corridor"        [list -from [get_cells bc_*]] \
  "broadcast, corridor to lanes"      [list -to [get_pins {u_lane*/bc_*}]] \
  "lane status to register port"      [list -from [get_pins {u_lane*/status[*]}]] \
  "status clears to lanes"            [list -to [get_pins {u_lane*/status_clear[*]}]] \
  "hub and readout status relays"     [list -to [get_cells relay_*]] \
  "reset copies"                      [list -from [get_cells {core_reset_* reg_reset*}]] \
  "scan pins of the partitions"       [list -through [get_pins {u_lane*/scan_in[*] u_readout/scan_in[*]}]] \
]
set paths $out_dir/3_place.paths.txt
close [open $paths w]
foreach {label options} $transfers {
  set stream [open $paths a]
  puts $stream "\n[string toupper $label]"
  close $stream
  report_checks {*}$options -path_delay max -fields {fanout cap} -digits 1 >> $paths
}

if {[file size $out_dir/3_place.checks.txt] > 0} {
  error "the constraints leave paths unchecked, see 3_place.checks.txt"
}
write_db $out_dir/3_place.odb
