source flow/load.tcl
load_design $::env(IN_ODB)
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs

# FEEDTHROUGH BUFFERS
# Synthesis writes each bit of the lane's ft_in_* to ft_out_* bus through a buffer (an assign between two
# ports), and global placement's repair has buffered its wire. With the output buffer in front of the port,
# the synthesis buffer is a third stage in a row: 201 BUFx2 a lane (run 034 counted 207 buffers kept from
# synthesis). They are taken out here. remove_buffers strips every buffer when given no name, hence the guard.
set block [ord::get_db_block]
set feedthrough_buffers {}
foreach inst [$block getInsts] {
  if {![string match {_*} [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] && [string match {ft_in_*} [[lindex [$net getBTerms] 0] getName]]} {
    lappend feedthrough_buffers [$inst getName]
  }
}
puts "feedthrough buffers from synthesis taken out: [llength $feedthrough_buffers]"
if {[llength $feedthrough_buffers]} {
  remove_buffers {*}$feedthrough_buffers
}
repair_design

# SETUP REPAIR
# Legalization moves cells after this, and took back 1.4 ps on the lane, so the repair aims 10 ps higher.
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
source flow/ir.tcl
if {[file size $out_dir/3_place.checks.txt] > 0} {
  error "the constraints leave paths unchecked, see 3_place.checks.txt"
}
write_db $out_dir/3_place.odb
