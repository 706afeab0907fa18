# Final database of bolgatanga: filler, supplies, DEF and netlist

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(FINAL_DIR)
file mkdir $out_dir

# design
source $flow_dir/corners.tcl
load_design $::env(ECO_DB) 1
set block [ord::get_db_block]

# filler
# Only the plain fillers are used, since decap cells placed after routing can break spacing to wires.
# Each threshold flavor has its own, because a gap takes the implant of the cells beside it.
set filler_masters {}
foreach flavor {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_masters
check_placement -verbose

# supplies
global_connect
check_supplies

# outputs
write_db $out_dir/bolgatanga.odb
write_def $out_dir/bolgatanga.def
write_verilog -remove_cells $filler_masters $out_dir/bolgatanga.v

# report
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [expr {[string match FILLER* [[$inst getMaster] getName]] ? "filler" : "other"}]
}
utl::info FLW 50 "[dict get $counts other] instances and [dict get $counts filler] fillers"
report_design_area
