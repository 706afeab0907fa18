# Hold endpoints of a routed bolgatanga database at one corner, on extracted RC
#
#   HE_DB=build/postroute/bolgatanga.odb HE_CORNER=FF HE_SPEF=build/eco/before.spef \
#     HE_MARGIN=3 HE_OUT=build/eco/before_FF.tsv openroad -no_init -no_splash -exit flow/hold_endpoints.tcl
#
# One corner a session, as sign-off times them. With HE_EXTRACT=1 the session extracts the wires and writes HE_SPEF first; otherwise it reads HE_SPEF.
# Via resistances are those that sign-off's extraction applies for ASAP7, as its generated script
# lists them; the platform's technology file has none.
#
# Setup is read in mode func. Hold is read in mode func with scan_en released, so that the scan
# shift paths are timed beside the functional ones. This covers mode shift, which leaves scan_en
# free and has the same minimum port delays. The output has one line for each endpoint whose hold
# slack is below HE_MARGIN ps: endpoint pin, hold slack and setup slack at that pin (ps), and a
# last line with the corner and the session's setup and hold WNS, TNS and failing endpoint counts.

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

foreach name {HE_DB HE_CORNER HE_SPEF HE_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 110 "$name is not set"
  }
}
set corner $::env(HE_CORNER)
set mode func
set spef $::env(HE_SPEF)
set margin [expr {[info exists ::env(HE_MARGIN)] ? $::env(HE_MARGIN) : 0.0}]
if {[lsearch {SS TT FF} $corner] < 0} {
  utl::error FLW 111 "corner $corner is not known"
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HE_DB)
if {[info exists ::env(HE_EXTRACT)] && $::env(HE_EXTRACT)} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
# The SPEF is read before the constraints, since the port delays take as reference the register
# clock pin nearest the mean clock arrival, found when the SDC is read: without wires, another pin
# is chosen. It is read again after them, as a load set by the SDC reaches the timer only then.
# (extract_parasitics alone leaves the timer without wire parasitics.)
read_spef $spef
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) $mode
read_sdc $flow_dir/bolgatanga.sdc
read_spef $spef

proc count_failing {delay_type} {
  return [llength [find_timing_paths -path_delay $delay_type -slack_max 0.0 -group_path_count 1000000 \
    -endpoint_path_count 1]]
}

# setup as mode func reads it, then hold with scan_en released
set setup [list [sta::worst_slack -max] [sta::total_negative_slack -max] [count_failing max]]
unset_case_analysis [get_ports scan_en]
# The paths are copied out before the setup slack of any pin is read, since that query starts a
# search that frees the path ends (the session crashed with 8 ps of margin on run r10's database).
set listed {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  lappend listed [list $pin [get_full_name $pin] [get_property $path slack]]
}
set handle [open $::env(HE_OUT).new w]
set count 0
foreach entry $listed {
  lassign $entry pin name slack
  puts $handle [format "endpoint\t%s\t%.2f\t%.2f" $name $slack [get_property $pin slack_max]]
  incr count
}
puts $handle [format "summary\t%s\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%d" $corner {*}$setup \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [count_failing min]]
close $handle
file rename -force $::env(HE_OUT).new $::env(HE_OUT)
utl::info FLW 112 "$corner: $count endpoints within $margin ps of a hold miss"
