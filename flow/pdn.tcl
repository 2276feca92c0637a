source flow/load.tcl
load_design $::env(IN_ODB)

# TAP CELLS
# The kit's distance. Rows are cut back by the macro halo, which is the keep-out around each macro.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer straps} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $straps width] -spacing [dict get $straps spacing] \
    -pitch [dict get $straps pitch] -offset [dict get $straps offset]
}

set macros [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]

if {$level eq "vmac"} {
  # TOP GRID
  # The rails of the top's own cells climb straight to M7. M7 straps run over everything and join the
  # partitions' M6 supply pins, and the M8/M9 mesh above them holds the supply pins. Straps and connects
  # are the level's settings, each connect with its cut pitch where the default breaks the deck's spacing.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  foreach {layer straps} $top_straps {
    add_straps core $layer $straps
  }
  # The east bay's rows lie east of the last M7 pair, so one pair of their own joins their rails.
  add_pdn_stripe -grid core -layer M7 -width [dict get $east_bay_m7 width] \
    -spacing [dict get $east_bay_m7 spacing] -pitch [dict get $east_bay_m7 pitch] \
    -offset [dict get $east_bay_m7 offset] -number_of_straps 1
  foreach {layers cut_pitch} $top_connects {
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid core -layers $layers
    } else {
      add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch
    }
  }

  # PARTITION GRID
  # V6 cuts at the default pitch break the deck's spacing.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $macros \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
} else {
  # CORE GRID
  # Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
  add_straps core M5 $m5_straps
  add_straps core M6 $m6_straps
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # MACRO GRID
  # The SRAM supply pins run on M4. At the core pitch the SRAMs were the worst points of the drop, so
  # M5 straps stand closer over them.
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
  add_straps macros M5 $macro_m5_straps
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen

# Where an SRAM meets the die edge, pdngen also makes pin shapes of the macro grid's straps. Only the
# grid's top layer keeps supply pins.
set pin_layer [expr {$level eq "vmac" ? "M9" : "M6"}]
foreach net {VDD VSS} {
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
set stage 2_floorplan
source flow/report.tcl
write_db $out_dir/2_floorplan.odb
