set flat_dir $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner [string toupper $::env(FLAT_CORNER)]
set run ${mode}_[string tolower $corner]
set prefix $flat_dir/$run
set start [clock seconds]
sta::set_thread_count $::env(THREADS)
source flow/corners.tcl
suppress_msg 1212

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc heading {file title} {
  set stream [open $file a]
  puts $stream "\n### [string toupper $title]"
  close $stream
}

# LIBERTY
foreach file [corner_liberty $corner] {
  read_liberty $file
}

# NETLISTS
# Each level's gate netlist stands in for its timing view, so the partitions' own cells and wires are timed
# together with the top's.
set levels {vmac vmac_lane vmac_readout}
set copies {vmac {{}} vmac_lane {u_lane0 u_lane1 u_lane2 u_lane3} vmac_readout {u_readout}}
foreach level $levels {
  set stream [open $flat_dir/$level.source]
  dict set sources $level [read $stream]
  close $stream
}
foreach level {vmac_lane vmac_readout vmac} {
  read_verilog $flat_dir/$level.v
}
sta::redirect_string_begin
set link_failed [catch {link_design vmac} link_error]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$link_failed} {
  puts "FAIL: link_design: $link_error"
  exit 1
}
set link_warnings [regexp -all -line {^Warning} $link_messages]
if {$link_warnings} {
  fail "link_design gave $link_warnings warnings"
}

# UNLINKED INSTANCES
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]"
}

# PARASITICS
# A level whose routed database exists must be timed from its extraction, never from a placed stage.
set all_extracted 1
foreach level $levels {
  set record [dict get $sources $level]
  set kind [dict get $record parasitics]
  set routed [file dirname [dict get $record odb]]/6_final.odb
  if {$kind ne "extracted"} {
    set all_extracted 0
  }
  if {$kind ne "extracted" && [file exists $routed]} {
    fail "$level is timed from [dict get $record stage] with $kind wires, but $routed exists"
  }
  if {$kind eq "ideal"} continue
  set spef $flat_dir/$level.spef
  if {![file exists $spef]} {
    fail "$level has no SPEF ($spef)"
    continue
  }
  foreach copy [dict get $copies $level] {
    sta::redirect_string_begin
    if {$copy eq ""} {
      read_spef $spef
    } else {
      read_spef -path $copy $spef
    }
    set messages [sta::redirect_string_end]
    set count [regexp -all -line {^Warning} $messages]
    if {$count} {
      puts "$level $copy: $count warnings from read_spef, the first:"
      puts [join [lrange [split $messages "\n"] 0 4] "\n"]
    }
    if {$count && $kind eq "extracted"} {
      fail "$spef does not match the netlist of $level at [expr {$copy eq "" ? "the top" : $copy}] ($count warnings)"
    }
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no driver counts"
}

# A driver whose net has no load, such as an unread SRAM bit, a dummy clock load or an unread input, has
# no wire to annotate, so only loaded drivers count.
set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                 [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "parasitics: $unannotated drivers unannotated ($unloaded of them without a load), $partial partially"
if {$all_extracted && [llength $loaded] + $partial > 0} {
  fail "[llength $loaded] loaded drivers unannotated (first: [lrange $loaded 0 4]) and $partial partially, with every level extracted"
}

# CLOCKS
# The tree counts only once every level has one. Before that the top's clock net is a single unbuffered
# net, so all clocks stay ideal.
set clock_tree_built 1
foreach level $levels {
  regexp {^(\d+)_} [dict get $sources $level stage] -> number
  if {$number < 4} {
    set clock_tree_built 0
  }
}
if {$clock_tree_built} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)

# The partitions' own constraints give the SRAMs, which have only a typical view, 10% instead of 5%. Those
# constraints are not read here, so the derate is set again.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}


# CROSSINGS
# Paths through the partitions' pins, which no level sees whole when it is timed alone.
set crossings {
  "feedthrough, far lane to readout"     {u_lane1/ft_in_* u_lane2/ft_in_*}
  "broadcast, corridor to lanes"         {u_lane*/bc_*}
  "lane buses, near lanes to readout"    {u_readout/lane1_* u_readout/lane2_*}
  "stream pins to lanes"                 {u_lane*/smp_data* u_lane*/cof_data*}
  "tags to readout"                      {u_readout/tag_*}
  "lane status to relays"                {u_lane*/status[*]}
  "status clears to lanes"               {u_lane*/status_clear*}
  "readout credit and level"             {u_readout/credit u_readout/queue_level*}
  "result stream"                        {u_readout/res_*}
  "resets into partitions"               {u_lane*/reset u_readout/reset}
  "scan into and out of partitions"      {u_lane*/scan_in* u_lane*/scan_out* u_readout/scan_in* u_readout/scan_out*}
}
set boundary [get_pins -of_objects [get_cells {u_lane* u_readout}] -filter "name != clk && name != scan_en"]

# REPORTS
# Setup and hold are judged at every corner. The report details the check that binds at the corner, setup at
# SS and hold at TT and FF, and gives the worst slack of the other.
set side [dict get {SS max TT min FF min} $corner]
set other [dict get {max min min max} $side]
set check [dict get {max setup min hold} $side]
set report $prefix.txt
close [open $report w]

heading $report sources
set stream [open $report a]
foreach level $levels {
  set record [dict get $sources $level]
  set wires [dict get {ideal "ideal wires" estimated "wires estimated from placement" extracted "extracted wires"} \
    [dict get $record parasitics]]
  puts $stream [format "%-13s %-9s %-32s %s" $level [dict get $record stage] $wires [join [dict get $copies $level]]]
}
puts $stream "clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"
puts $stream "constraints $::env(FLAT_SDC), mode $mode, corner $corner"
puts $stream "leaf instances $leaves, unlinked [llength $unlinked]"
puts $stream [string trim $annotation]
close $stream

heading $report "unchecked paths"
sta::redirect_string_begin
check_setup -verbose
set unchecked [sta::redirect_string_end]
set stream [open $report a]
puts -nonewline $stream $unchecked
close $stream
if {[string trim $unchecked] ne ""} {
  fail "check_setup finds unchecked paths: [lindex [split [string trim $unchecked] "\n"] 0]"
}

heading $report $check
report_checks -path_delay $side -sort_by_slack -fields {slew cap fanout} -digits 2 >> $report
report_tns -$side -digits 2 >> $report
set failing 0
foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  if {[$end slack] < 0} {
    incr failing
  }
}
set stream [open $report a]
puts $stream "failing endpoints $failing"
close $stream

foreach {title pins} $crossings {
  heading $report $title
  report_checks -through [get_pins $pins] -path_delay $side -fields {slew cap fanout} -digits 2 >> $report
}

heading $report "worst crossing endpoints"
report_checks -through $boundary -path_delay $side -format end -group_path_count 20 -digits 2 >> $report

heading $report "reference"
report_worst_slack -$other -digits 2 >> $report

# SLEW
# Every pin within its Liberty limit, flat, tie nets included: a tie stands beside its pins, and a tie net
# that misses has wire between them. Misses on tie nets are also counted apart, so that such a net is named.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set slew_report [sta::redirect_string_end]
set slew_misses {}
set tie_misses 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    if {[string match "*VIOLATED*" $line]} {
      fail "unparsed slew line at $corner in $mode: $line"
    }
    continue
  }
  set driver ""
  foreach object [get_pins -quiet $pin] {
    set edges [[lindex [$object vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
      }
    }
    $edges finish
  }
  set on_tie [expr {$driver ne "" && [$driver instance] ne "NULL"
                    && [string match TIE* [[[$driver instance] cell] name]]}]
  incr tie_misses $on_tie
  lappend slew_misses "$pin $slew ps (at most $limit)[expr {$on_tie ? ", tie net" : ""}]"
}
set stream [open $report a]
puts $stream "\n### SLEW\npins over their limit: [llength $slew_misses], of them on tie nets: $tie_misses"
foreach miss [lrange $slew_misses 0 19] {
  puts $stream $miss
}
close $stream
if {[llength $slew_misses]} {
  fail "[llength $slew_misses] pins over their slew limit at $corner in $mode ($tie_misses on tie nets),\
    the worst [lindex $slew_misses 0]"
}

# PARSE
# The summary is read back from the report, so a section that is missing or holds no slack fails.
set stream [open $report]
set text [read $stream]
close $stream
set slacks {}
foreach chunk [lrange [split [string map [list "\n### " "\x01"] $text] "\x01"] 1 end] {
  set title [string trim [lindex [split $chunk "\n"] 0]]
  set values [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s+(?:slack )?\((?:MET|VIOLATED)\)} $chunk]
  set found {}
  foreach {match value} $values {
    lappend found $value
  }
  if {[regexp -line {^worst slack (?:min|max) (-?[0-9.]+)$} $chunk -> value]} {
    lappend found $value
  }
  if {[llength $found]} {
    dict set slacks $title [tcl::mathfunc::min {*}$found]
  }
  if {$title eq [string toupper $check]} {
    regexp -line {^tns (?:min|max) (-?[0-9.]+)$} $chunk -> total
    regexp -line {^failing endpoints (\d+)$} $chunk -> failing_read
  }
}
set expected [concat [string toupper $check] [lmap {title pins} $crossings {string toupper $title}] \
  {"WORST CROSSING ENDPOINTS" REFERENCE}]
foreach title $expected {
  if {![dict exists $slacks $title]} {
    fail "report section '$title' is missing or holds no slack"
    dict set slacks $title NaN
  }
}
if {![info exists total] || ![info exists failing_read]} {
  fail "report section '[string toupper $check]' has no total or count of failing endpoints"
  set total NaN
  set failing_read 0
}

# VERDICT
set worst [dict get $slacks [string toupper $check]]
if {$worst eq "NaN" || $worst < 0} {
  fail "$check at $corner in $mode: worst slack $worst ps, $failing_read endpoints fail"
}
set reference [dict get $slacks REFERENCE]
if {$reference eq "NaN" || $reference < 0} {
  fail "[dict get {max setup min hold} $other] at $corner in $mode: worst slack $reference ps"
}
set worst_crossing [dict get $slacks "WORST CROSSING ENDPOINTS"]
set worst_title none
set least Inf
foreach {title pins} $crossings {
  set value [dict get $slacks [string toupper $title]]
  if {$value ne "NaN" && $value < $least} {
    set least $value
    set worst_title $title
  }
}
set wires [lsort -unique [lmap level $levels {dict get $sources $level parasitics}]]
set summary [format "%s %s %s %s: worst %s ps, tns %s ps, %d failing; crossings %s ps (%s), feedthrough %s ps,\
 broadcast %s ps; reference %s %s ps; %s wires, %s clocks; %d s" \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $mode $corner $check $worst $total $failing_read \
  $worst_crossing $worst_title [dict get $slacks "FEEDTHROUGH, FAR LANE TO READOUT"] \
  [dict get $slacks "BROADCAST, CORRIDOR TO LANES"] [dict get {max setup min hold} $other] \
  [dict get $slacks REFERENCE] [join $wires /] [expr {$clock_tree_built ? "propagated" : "ideal"}] \
  [expr {[clock seconds] - $start}]]
set stream [open $prefix.summary.txt w]
puts $stream $summary
foreach message $failures {
  puts $stream "  $message"
}
close $stream
puts $summary
if {[llength $failures]} {
  exit 1
}
