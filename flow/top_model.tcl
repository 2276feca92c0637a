source flow/corners.tcl
source flow/model.tcl
set flat_dir $::env(FLAT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set model_dir $::env(MODEL_DIR)
set view [dict get {SS slow FF fast TT typical} $corner]
sta::set_thread_count $::env(THREADS)
suppress_msg 1212

# FLAT LAYOUT
# The top's model is timed on every level's netlist and extraction, as flat timing reads them, so that the
# partitions' own derates and wires enter its arcs as they do on the layout.
foreach file [corner_liberty $corner] {
  read_liberty $file
}
foreach level {vmac_lane vmac_readout vmac} {
  read_verilog $flat_dir/$level.v
}
link_design vmac
proc read_parasitics {} {
  read_spef $::flat_dir/vmac.spef
  foreach copy {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $copy $::flat_dir/vmac_lane.spef
  }
  read_spef -path u_readout $::flat_dir/vmac_readout.spef
}
read_parasitics

# CONSTRAINTS
set ::env(SDC_PORT_DRIVE) 0
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
model::interpose
read_sdc flow/sdc/vmac.sdc

# The resets are bounded by set_max_delay alone, which no Liberty check can carry.
set model::asynchronous [lmap {port clock stages} $reset_stages {set port}]

# The partitions' constraints, which give the SRAMs 10% instead of 5%, are not read here.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# FIGURES
file mkdir $model_dir
model::measure vmac $model_dir/vmac_${view}_$mode.txt $model_dir/vmac_${view}_$mode.structure.lib read_parasitics
