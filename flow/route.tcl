# Routing of bolgatanga: global route with repair, antennas and detailed route

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(ROUTE_DIR)
file mkdir $out_dir

# design
source $flow_dir/corners.tcl
load_design $::env(CTS_DB) 1
set block [ord::get_db_block]

# routing layers
# M2 is crowded by pin access on ASAP7 and M3 by the short hops between rows, so both give up more
# capacity than the layers above. The clock stays on M5 and M6 under its double-width rule.
set_routing_layers -signal [join $signal_layers -] -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree $out_dir/global.clock.rpt
report_slacks $out_dir/global.slack.rpt

# repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin $setup_margin_route
# Run r05 lost about 8 ps of fast-corner hold between global-route and extracted parasitics, so hold
# is repaired here with 10 ps in hand. The shift paths from QN to SI, which gain most, have no setup
# path in func.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10.0 -setup_margin $hold_setup_floor
repair_timing -hold -hold_margin 10.0
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_clock_tree $out_dir/repaired.clock.rpt
report_slacks $out_dir/repaired.slack.rpt
report_design_area
write_db $out_dir/global.odb

# Detailed routing is the long step, so a run that misses setup by more than global route's
# pessimism stops here for a look at the reports instead.
set setup_slack [sta::worst_slack -corner slow -max]
if {$setup_slack < $route_stop_slack} {
  utl::error FLW 40 [format "setup slack %.1f ps at global route, detailed routing not started" $setup_slack]
}

# antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $out_dir/antenna_global.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
}

# detailed route
detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -output_maze $out_dir/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/bolgatanga.odb
write_def $out_dir/bolgatanga.def

# routed timing
# Once parasitics have been estimated in a session, the timer keeps using them after
# extract_parasitics, so the extraction is written out and read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/bolgatanga.spef
read_spef $out_dir/bolgatanga.spef
report_clock_tree $out_dir/routed.clock.rpt
report_slacks $out_dir/routed.slack.rpt
unset_case_analysis [get_ports scan_en]
report_slacks $out_dir/routed_scan.slack.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out_dir/hold_paths.rpt
