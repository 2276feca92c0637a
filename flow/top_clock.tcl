# PARTITION CLOCK PINS
# The partitions' timing views are written from their routed databases, one corner a session, and time
# every arc from the clk pin through the partition's own tree. The top's propagated clock at the pin is
# therefore all that the top adds. The top's own flops are balanced to the partitions' flops, which lie
# one partition tree behind the pins: each partition's mean flop latency at SS and FF is read from its
# final clock tree report.
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc partition_tree_latency {master scene} {
  set report [file dirname $::out_dir]/$master/6_final.clock.txt
  if {![file exists $report]} {
    error "$report is missing, so the latency of $master is unknown"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp "(?n)^$scene: mean insertion delay at the flops (\[0-9.\]+) ps" $text -> latency]} {
    error "$report gives no $scene latency"
  }
  return $latency
}

# Propagated arrival of the rising edge at a pin in ps, for each scene.
proc pin_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found [dict create]
  if {[dict exists $arrivals clk]} {
    dict for {scene seconds} [dict get $arrivals clk] {
      dict set found $scene [expr {$seconds * 1e12}]
    }
  }
  return $found
}

# Arrival at each partition's clk pin, by instance name and scene.
proc partition_pin_arrivals {} {
  set arrivals [dict create]
  foreach iterm [partition_clock_pins] {
    set name [[$iterm getInst] getName]
    dict set arrivals $name [pin_clock_arrival $name/clk]
  }
  return $arrivals
}

# Writes each partition's pin arrival and its flops' arrival (pin plus own tree) at SS and FF to the report.
proc report_partition_clocks {report} {
  set rows {}
  dict for {name arrival} [partition_pin_arrivals] {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set slow [expr {[dict get $arrival ss] + [partition_tree_latency $master ss]}]
    set fast [expr {[dict get $arrival ff] + [partition_tree_latency $master ff]}]
    lappend rows [format "%-12s clk pin at SS %6.1f ps, at FF %6.1f ps; flops at SS %6.1f ps, at FF %6.1f ps" \
      $name [dict get $arrival ss] [dict get $arrival ff] $slow $fast]
  }
  set stream [open $report a]
  puts $stream [join $rows \n]
  close $stream
  return $rows
}

# SLACK
# Setup at SS, hold at FF.
proc report_top_slack {file} {
  set summary [open $file w]
  foreach {scene side} {ff min ss max} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [$end slack] * 1e12}]
    }
    set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $side -scenes $scene] {$end slack}]]
    puts $summary [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps over %d endpoints" \
      $scene [dict get {max setup min hold} $side] [expr {$worst * 1e12}] $total [llength $ends]]
  }
  close $summary
}

# SCENES
# As in the partitions, with each partition's timing view of the scene's own corner.
proc define_top_scenes {} {
  foreach file [corner_liberty FF] {
    if {![string match *fakeram* $file] && ![string match *fakeregfile* $file]} {
      read_liberty $file
    }
  }
  foreach master $::partition_masters {
    read_liberty [partition_view $master fast]
  }
  foreach {scene corner view} {ss SS slow ff FF fast} {
    set views [lmap master $::partition_masters {partition_view $master $view}]
    define_scene $scene -mode default -liberty [concat [corner_liberty $corner] $views]
  }
}

# CLOCK SPREAD
# The shared clock report mixes clk and reg_clk flops and counts the partitions' clk pins, so the
# top's own flops are also reported clock by clock.
proc report_top_flops {file} {
  set stream [open $file a]
  foreach clock {clk reg_clk} {
    set inputs [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "name==D"]
    foreach scene {ss ff} {
      puts $stream "$scene: $clock flops [spread [dict values [capture_latencies $inputs $scene]]]"
    }
  }
  close $stream
}
