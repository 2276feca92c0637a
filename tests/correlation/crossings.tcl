source tests/correlation/load.tcl
set flat_prefix $::env(CORRELATE_FLAT_PREFIX)
require_file $sdc

# LIBERTY
# The partitions' sign-off views of the corner stand for their netlists.
read_corner_liberty $corner
foreach view $::env(CORRELATE_VIEWS) {
  require_file $view
  checked "read_liberty $view" { read_liberty $view }
}

# TOP NETLIST
require_file $flat_dir/vmac.v
require_file $flat_dir/vmac.spef
checked "read_verilog vmac" { read_verilog $flat_dir/vmac.v }
checked "link_design vmac" { link_design vmac }
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_readout} {
  if {[get_property [get_cells $instance] is_hierarchical]} {
    fail "$instance is linked to a netlist, not to a view"
  }
}
checked "read_spef vmac" { read_spef $flat_dir/vmac.spef }

# CONSTRAINTS
# As signed off, with the corner's conversion of the views' other sense, except that the budgets count from the flat session's offsets, so that a difference at the
# stream and scan pins comes from the views alone.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_offsets $flat_prefix.offsets
set preset $::model::offsets
::model::interpose
checked "read_sdc $sdc" { read_sdc $sdc }
require_offsets_used $preset

# CROSSINGS
require_file $flat_prefix.crossings.tsv
set stream [open $flat_prefix.crossings.tsv]
set flat_lines [split [string trim [read $stream]] "\n"]
close $stream
set groups [crossing_groups]
if {[llength $flat_lines] != [llength $groups] / 2} {
  fail "$flat_prefix.crossings.tsv has [llength $flat_lines] groups, flat_timing.tcl [expr {[llength $groups] / 2}]"
}
stop_on_failures

# A view more than 2 ps above flat timing is marked, as in the correlation of the models.
proc difference {view flat} {
  if {![string is double -strict $view] || ![string is double -strict $flat]} { return "-" }
  set difference [expr {$view - $flat}]
  return [format "%.2f%s" $difference [expr {$difference > 2.0 ? " !" : ""}]]
}

set format "%-36s %10s %10s %10s   %10s %10s %10s"
set lines [list [format $format "$corner $mode" "flat setup" "view setup" "view-flat" "flat hold" "view hold" "view-flat"]]
foreach {title pins} $groups flat_line $flat_lines {
  lassign [split $flat_line "\t"] flat_title flat_setup flat_hold
  if {$flat_title ne $title} {
    fail "$flat_prefix.crossings.tsv has '$flat_title' where flat_timing.tcl has '$title'"
    continue
  }
  lassign [worst_through $pins] view_setup view_hold
  lappend lines [format $format $title $flat_setup $view_setup [difference $view_setup $flat_setup] \
    $flat_hold $view_hold [difference $view_hold $flat_hold]]
}
stop_on_failures
write_lines $prefix.txt $lines
puts [join $lines "\n"]
puts "crossings $corner $mode: [expr {[clock seconds] - $start}] s"
