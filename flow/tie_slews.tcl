source flow/load.tcl
load_design $::env(IN_ODB)
read_spef $::env(SPEF)

# SLEW AT EVERY TIED PIN
# At SS, with the partitions' sign-off views, as sign-off's electrical check times them.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW} && ![string match TIE* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || ![[[$load getInst] getMaster] isBlock]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      lappend rows [list [[$load getInst] getName] [get_full_name $pin] [$inst getName] \
        [get_property $pin slew_max]]
    }
  }
}
if {![llength $rows]} {
  error "no partition pin hangs on a tie"
}

set stream [open $::env(OUT_FILE) w]
puts $stream "# slew at SS of every partition pin on a tie net, [file tail $::env(IN_ODB)]"
foreach partition [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set mine [lsort -real -decreasing -index 3 [lsearch -all -inline -index 0 $rows $partition]]
  lassign [lindex $mine 0] - pin tie slew
  puts $stream [format "%-10s %3d pins, worst %9.2f ps at %s (%s), median %8.2f ps" $partition [llength $mine] \
    $slew $pin $tie [lindex $mine [expr {[llength $mine] / 2}] 3]]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row - pin tie slew
  puts $stream [format "%-28s %-24s %9.2f" $pin $tie $slew]
}
close $stream
