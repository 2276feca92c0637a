source flow/corners.tcl
source flow/model.tcl
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set view [dict get {SS slow FF fast TT typical} $corner]
set_thread_count $::env(THREADS)

# ONE CORNER
# Each view is written in a session that holds only its own corner. With several loaded, the fast view
# would take the slow clock-to-output and hide hold misses at the top.
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef

# CONSTRAINTS
# Port drivers and loads are left out, since the model's tables take the slews and loads instead.
set ::env(SDC_PORT_DRIVE) 0
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
model::interpose
read_sdc $::env(SDC)

# FIGURES
set model_dir $view_dir/model
file mkdir $model_dir
model::measure $level $model_dir/${level}_${view}_$mode.txt $model_dir/${level}_${view}_$mode.structure.lib \
  [list read_spef $out_dir/6_final.spef]

# ABSTRACT
# Every routing layer of the partition is full, so the abstract blocks M1 to M6 and keeps the pins.
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
