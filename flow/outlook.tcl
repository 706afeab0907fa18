# Timing of the routed base at another period, for the ECO outlook (setup at SS, hold at SS and FF)
#   OUTLOOK_DB=build/route/bolgatanga.odb OUTLOOK_PERIOD=940 OUTLOOK_CORNER=SS openroad -exit flow/outlook.tcl
# Each corner runs in a session of its own, with parasitics extracted from the routed wires. The
# report lists WNS, TNS and the number of failing endpoints for setup and hold, in mode func.

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

set database $::env(OUTLOOK_DB)
set period $::env(OUTLOOK_PERIOD)
set corner $::env(OUTLOOK_CORNER)
set report $::env(OUTLOOK_REPORT)
if {![file exists $database]} {
  utl::error FLW 60 "$database does not exist"
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database
# Via resistances as sign-off's extraction applies them for ASAP7; the technology file has none.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
# extract_parasitics alone leaves the timer without wire parasitics, so the result is written
# out and read back. It is read before the constraints, since the port delays take as reference
# the register clock pin nearest the mean clock arrival when the SDC is read, and again after
# them, as a load set by the SDC reaches the timer only then.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $report].spef
read_spef [file rootname $report].spef
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) func
set ::env(BOLGATANGA_PERIOD) $period
read_sdc $flow_dir/bolgatanga.sdc
read_spef [file rootname $report].spef

# failing endpoints: one path to each endpoint with negative slack
proc failing_endpoints {delay_type} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay_type -slack_max 0.0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    incr count
  }
  return $count
}

set handle [open $report w]
puts $handle [format "%-6s %-7s %8s %11s %10s" corner period setup_wns setup_tns setup_fail]
puts $handle [format "%-6s %-7s %8.1f %11.1f %10d" $corner $period [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [failing_endpoints max]]
puts $handle [format "%-6s %-7s %8s %11s %10s" corner period hold_wns hold_tns hold_fail]
puts $handle [format "%-6s %-7s %8.1f %11.1f %10d" $corner $period [sta::worst_slack -min] \
  [sta::total_negative_slack -min] [failing_endpoints min]]
close $handle
puts [exec cat $report]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > [file rootname $report]_paths.rpt
