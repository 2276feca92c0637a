# HOLD REPAIR BY ENDPOINT KIND
# Functional endpoints are repaired to the flow's hold margin, which covers the change from estimated to
# extracted wires on any path. A scan hop (a flop's QN to the next flop's SI) is a short wire between two
# flops of one clock group, and its loss from global route to extraction was 0.5 ps on average, 4.0 ps at
# the 1% tail and 4 to 5 ps at the partitions' 1% tails (run 022). The SI inputs are therefore repaired
# to scan_hop_margin, above that tail: first every other endpoint with the SI inputs set aside by a hold
# false path, then the SI inputs alone once the exception is taken away again.
set flow_hold_margin 10
set scan_hop_margin 7

proc scan_data_pins {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*} *] -filter {name == SI}]
}

proc repair_hold {args} {
  set si_pins [scan_data_pins]
  if {[llength $si_pins]} {
    set_false_path -hold -to $si_pins
  }
  repair_timing -hold -hold_margin $::flow_hold_margin {*}$args
  if {[llength $si_pins]} {
    unset_path_exceptions -hold -to $si_pins
    repair_timing -hold -hold_margin $::scan_hop_margin {*}$args
  }
}
