set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/levels/strip.tcl
source flow/levels/$level.tcl
source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# PHYSICAL VIEWS
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# The top reads the partitions' views, written from their routed databases.
proc partition_view {master view} {
  set folder [file dirname $::out_dir]/$master/views
  return [expr {$view eq "lef" ? "$folder/$master.lef" : "$folder/${master}_$view.lib"}]
}
if {$level eq "vmac"} {
  set partition_masters {vmac_lane vmac_readout}
  foreach partition $partition_masters {
    read_lef [partition_view $partition lef]
  }
}

# TIMING VIEWS AT SS
# Flops stay LVT. SLVT is loaded for the logic on critical paths only.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "vmac"} {
  foreach partition $partition_masters {
    read_liberty [partition_view $partition slow]
  }
}

proc load_design {odb} {
  read_db $odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L ICG* DFFASRHQNx1_ASAP7_75t_L}
}

# GLOBAL ROUTE REPORTS
# The global router keeps the congestion report's file name as a pointer into the string that
# global_route was given, and writes the report there whenever a later route of the session ends with
# overflow. The string dies with the call, so a later call that names no file wrote under freed memory:
# a report with a garbled name in the working folder. Every call names its file through this proc, whose
# array keeps each name alive for the session.
proc congestion_report {path} {
  set ::congestion_reports($path) $path
  return $::congestion_reports($path)
}
