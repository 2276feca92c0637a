source flow/corners.tcl
set level $::env(LEVEL)
set final_dir $::env(FINAL_DIR)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
set corner_names {SS slow FF fast TT typical}

# The top times its partitions by their models of the same revision, written beside its own folder.
set partitions [expr {$level eq "vmac" ? {vmac_lane vmac_readout} : {}}]
proc partition_models {corner} {
  set name [dict get $::corner_names $corner]
  return [lmap master $::partitions {file join [file dirname $::view_dir] $master ${master}_$name.lib}]
}

# ABSTRACT AND NETLIST
# Every routing layer of a level is full, so the abstract blocks each layer that it uses and keeps the pins.
if {$view eq "abstract"} {
  read_db $final_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} \
    $view_dir/$level.v
  exit
}

# CONSTRAINTS
# As signed off, with the port drivers and loads. SS and FF are loaded together, so that the budgets count
# from the register nearest the mean clock arrival at both. The written file names that register's clock
# pin and needs no script of ours to be read.
if {$view eq "constraints"} {
  set slow_views [concat [corner_liberty SS] [partition_models SS]]
  set fast_views [concat [corner_liberty FF] [partition_models FF]]
  foreach file $slow_views {
    read_liberty $file
  }
  # The SRAMs' single typical view serves both corners and is read once.
  foreach file $fast_views {
    if {$file ni $slow_views} {
      read_liberty $file
    }
  }
  define_scene ss -mode default -liberty $slow_views
  define_scene ff -mode default -liberty $fast_views
  read_db $final_dir/6_final.odb
  foreach scene {ss ff} {
    read_spef -corner $scene $final_dir/6_final.spef
  }

  set mode $::env(MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  write_sdc -no_timestamp -digits 3 $view_dir/${level}_$mode.sdc
  exit
}

error "handoff.tcl: unknown view $view"
