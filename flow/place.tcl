# Placement of bolgatanga: repair, detailed placement and timing repair with ideal clocks

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(PLACE_DIR)

# design
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(GLOBAL_DB)
read_sdc $flow_dir/bolgatanga.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# checked on a fresh load: in the global placement session, after the tie repair, tied flop inputs
# read as unconstrained
check_constrained
estimate_parasitics -placement

proc report_stage {stage} {
  global out_dir
  report_worst_slack -max -digits 1 > $out_dir/$stage.slack.rpt
  report_tns -max -digits 1 >> $out_dir/$stage.slack.rpt
  report_design_area >> $out_dir/$stage.slack.rpt
  puts [exec cat $out_dir/$stage.slack.rpt]
}

# electrical repair and legal placement
# repair_design leaves a net held constant alone, so scan_en is released while it buffers the
# scan enable tree, and held low again for timing, as in the functional mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage repaired

repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_stage placed
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out_dir/worst_paths.rpt

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  regexp {^([^./]+)} [get_full_name $pin] -> unit
  return $unit
}

set handle [open $out_dir/units.rpt w]
puts $handle "worst endpoints (one path each)"
puts $handle [format "%8s  %-14s %-14s %s" slack from_unit to_unit endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $handle [format "%8.1f  %-14s %-14s %s <- %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] [get_full_name $end] [get_full_name $start]]
}
puts $handle ""
puts $handle "failing endpoints at $clock_period ps by start and end unit"
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  dict incr failing "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
}
dict for {units count} $failing {
  puts $handle [format "%6d  %s" $count $units]
}
if {![dict size $failing]} {
  puts $handle "  none"
}
set short [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $setup_margin_cts]]
puts $handle ""
puts $handle "endpoints with less than $setup_margin_cts ps of slack: $short"
close $handle
puts [exec cat $out_dir/units.rpt]

# Electrical limits are checked with scan_en released, so that its buffer tree is included.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db $out_dir/bolgatanga.odb
write_def $out_dir/bolgatanga.def
