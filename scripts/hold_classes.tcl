# Hold slack of every endpoint of a bolgatanga database by endpoint class, at one corner
#
#   HC_DB=build/route/global.odb HC_CORNER=FF HC_RC=global HC_OUT=build/hold_classes/route_FF \
#     openroad -no_init -no_splash -exit scripts/hold_classes.tcl
#
# HC_RC says where the wire parasitics come from: 'placement' (estimated from the placement, as the
# clock-tree stage times), 'global' (a global route with the route stage's settings, as that stage
# repairs hold), or the name of a SPEF file (extracted, read before and after the SDC as sign-off
# does). One corner a session, since with several corners loaded the fast corner would be timed with
# slow delays. Mode func, with scan_en held at 0 and again released, which adds the QN-to-SI paths.
#
# HC_OUT.tsv has, for each state of scan_en, a summary line and one line per endpoint:
#   summary   STATE  WNS  TNS  FAILING
#   endpoint  STATE  PIN  CLASS  SLACK
# the worst setup slack of each endpoint class in mode func:
#   setup  CLASS  SLACK
# and one line per master of the hold buffers and hold cells (instances named hold<N> or
# hold_eco_<N>) with their count by the class of endpoint that they reach:
#   cells  MASTER  CLASS  COUNT
# CLASS of an endpoint: memory (a macro input), scan_si (an SI pin), port (an output port, or a
# register input whose worst hold path starts at an input port), clock_gate, or data.

set script_dir [file dirname [info script]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

foreach name {HC_DB HC_CORNER HC_RC HC_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 140 "$name is not set"
  }
}
set corner $::env(HC_CORNER)
set rc $::env(HC_RC)
set out $::env(HC_OUT)
if {[lsearch {SS TT FF} $corner] < 0} {
  utl::error FLW 141 "corner $corner is not known"
}
file mkdir [file dirname $out]

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HC_DB)
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) func
# HC_PERIOD (ps) times another period than the SDC's own
if {[info exists ::env(HC_PERIOD)]} {
  set ::env(BOLGATANGA_PERIOD) $::env(HC_PERIOD)
}
switch -- $rc {
  placement {
    read_sdc $flow_dir/bolgatanga.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global {
    read_sdc $flow_dir/bolgatanga.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    # the route stage's settings
    set_routing_layers -signal [join $signal_layers -] -clock M5-M6
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.20
    set_global_routing_layer_adjustment M5-M7 0.15
    pin_access
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $rc]} {
      utl::error FLW 142 "HC_RC is neither placement, global nor a SPEF file: $rc"
    }
    read_spef $rc
    read_sdc $flow_dir/bolgatanga.sdc
    read_spef $rc
  }
}

proc endpoint_class {path} {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memory
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan_si
  }
  if {[[get_property $path startpoint] is_top_level_port]} {
    return port
  }
  return data
}

set handle [open $out.tsv.new w]
# worst setup slack by endpoint class, mode func
set setup_worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
    -slack_max 1e6] {
  set class [endpoint_class $path]
  set slack [get_property $path slack]
  if {![dict exists $setup_worst $class] || $slack < [dict get $setup_worst $class]} {
    dict set setup_worst $class $slack
  }
}
foreach class [lsort [dict keys $setup_worst]] {
  puts $handle [format "setup\t%s\t%.2f" $class [dict get $setup_worst $class]]
}
foreach state {held released} {
  if {$state eq "released"} {
    unset_case_analysis [get_ports scan_en]
  }
  set wns 1e9
  set tns 0.0
  set failing 0
  set lines {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
      -slack_max 1e6] {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0.0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    lappend lines [format "endpoint\t%s\t%s\t%s\t%.2f" $state [get_full_name [get_property $path endpoint]] \
      [endpoint_class $path] $slack]
  }
  if {![llength $lines]} {
    utl::error FLW 143 "no hold path found with scan_en $state"
  }
  puts $handle [format "summary\t%s\t%.2f\t%.2f\t%d" $state $wns $tns $failing]
  puts $handle [join $lines \n]
}

# hold buffers and hold cells by master and the class of endpoint that they reach (scan_en released)
proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memory
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan_si
  }
  return data
}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {!([regexp {^hold[0-9]+$} $name] || [regexp {^hold_eco_[0-9]+} $name])} {
    continue
  }
  set classes {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    dict set classes [pin_class $pin] 1
  }
  set class [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : \
    ([dict size $classes] ? "mixed" : "none")}]
  dict incr counts "[[$inst getMaster] getName]\t$class"
}
foreach key [lsort [dict keys $counts]] {
  puts $handle "cells\t$key\t[dict get $counts $key]"
}
close $handle
file rename -force $out.tsv.new $out.tsv
utl::info FLW 144 "$corner ($rc): hold by endpoint class written to $out.tsv"
