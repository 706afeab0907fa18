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

# Hold margins by endpoint class (ps), from the loss of hold slack per endpoint between this
# stage's repaired database and the extracted one in run r09 (scripts/hold_classes.py gap; the table
# is in the record of run r10), over the endpoints within 20 ps of a miss. Memory inputs and the
# other register inputs take their worst loss rounded up to half a picosecond: 17.0 and 8.3 ps,
# ports (7.9 ps) going with the register inputs. The SI pins take the 8 ps aim plus their 90th
# percentile loss at FF (2.1 ps of 4,954 endpoints), rounded up: their worst loss (14.4 ps) had
# given 356 SI hold cells in release 1.3, most of them needed at no corner, and the post-route
# swaps and the hold ECO take the few endpoints that lose more.
set hold_margin_memory 17.0
set hold_margin_functional 8.5
set hold_margin_scan 10.5
# The functional endpoints are repaired first, with the flops' SI checks switched off; the memory
# inputs get their larger margin as extra hold uncertainty at the memory clock pins, which stands in
# for the clock's own. The SI pins follow, with the checks on again, and with the D and SE checks
# off if their margin is the larger. The shift paths from QN to SI have no setup path in func.
# Hold cells are allowed for every pass.
set scan_flops [get_lib_cells */SDFH*]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clock_pins [get_pins [$inst getName]/clk]
  }
}
# The timer gives no property for the clock's hold uncertainty, so it is read from the SDC.
set handle [open $flow_dir/bolgatanga.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $sdc_text -> hold_uncertainty]} {
  utl::error FLW 41 "no hold uncertainty for clk in the SDC"
}
unset_case_analysis [get_ports scan_en]
with_hold_cells {
  set_disable_timing -from CLK -to SI $scan_flops
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin_memory - $hold_margin_functional}] \
    $memory_clock_pins
  repair_timing -hold -hold_margin $hold_margin_functional -setup_margin $hold_setup_floor
  repair_timing -hold -hold_margin $hold_margin_functional
  unset_clock_uncertainty -hold $memory_clock_pins
  unset_disable_timing -from CLK -to SI $scan_flops
  if {$hold_margin_scan > $hold_margin_functional} {
    set_disable_timing -from CLK -to D $scan_flops
    set_disable_timing -from CLK -to SE $scan_flops
  }
  repair_timing -hold -hold_margin $hold_margin_scan -setup_margin $hold_setup_floor
  repair_timing -hold -hold_margin $hold_margin_scan
  if {$hold_margin_scan > $hold_margin_functional} {
    unset_disable_timing -from CLK -to D $scan_flops
    unset_disable_timing -from CLK -to SE $scan_flops
  }
}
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
# Trials judged at global route stop here.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit
}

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
