# One timing session of the flow-against-sign-off correlation (scripts/correlate_timing.py)
#
#   CT_DB=... CT_SPEF=... CT_ENDPOINTS=endpoints.txt CT_VARIANT=final CT_CORNER=FF CT_OUT=FF.tsv \
#     openroad -no_init -no_splash -exit scripts/correlate_timing.tcl
#   CT_DB=... CT_SPEF=... CT_EXTRACT=1 CT_VIA_RESISTANCE=0|1 openroad ... (extraction only)
#
# Variants, in mode func at 980 ps, each giving the setup and hold slack of the listed endpoints:
#   stage    as the clock-tree, route and post-route stages time: SS and FF in one session, the SDC
#            read before the SPEF (flow/corners.tcl), the platform's extraction without via resistance
#   reread   as stage, with the SDC read again after the SPEF and the SPEF once more after it
#            (flow/postroute.tcl)
#   single   one corner a session, otherwise as stage
#   ordered  one corner, the SPEF read before the SDC and again after it
#   final    as ordered, on an extraction with sign-off's via resistances (flow/hold_endpoints.tcl)

set script_dir [file dirname [info script]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count [expr {[info exists ::env(CT_THREADS)] ? $::env(CT_THREADS) : 2}]

set spef $::env(CT_SPEF)
if {[info exists ::env(CT_EXTRACT)] && $::env(CT_EXTRACT)} {
  read_db $::env(CT_DB)
  if {$::env(CT_VIA_RESISTANCE)} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

set variant $::env(CT_VARIANT)
set ::env(BOLGATANGA_MODE) func
switch $variant {
  stage {
    source $flow_dir/corners.tcl
    load_design $::env(CT_DB) 1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set corners {slow SS fast FF}
  }
  reread {
    source $flow_dir/corners.tcl
    load_design $::env(CT_DB) 1
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    read_sdc $flow_dir/bolgatanga.sdc
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set corners {slow SS fast FF}
  }
  single - ordered - final {
    set corner $::env(CT_CORNER)
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty $lib
    }
    read_db $::env(CT_DB)
    set ::clock_tree_built 1
    if {$variant eq "single"} {
      read_sdc $flow_dir/bolgatanga.sdc
      source $platform_dir/setRC.tcl
      read_spef $spef
    } else {
      read_spef $spef
      read_sdc $flow_dir/bolgatanga.sdc
      read_spef $spef
    }
    set corners [list "" $corner]
  }
  default {
    utl::error FLW 130 "unknown variant $variant"
  }
}

proc endpoint_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set names {}
set handle [open $::env(CT_ENDPOINTS)]
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend names $line
  }
}
close $handle

set handle [open $::env(CT_OUT).new w]
foreach {sta_corner corner} $corners {
  set corner_args [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach name $names {
    set object [endpoint_object $name]
    foreach {delay_type check} {max setup min hold} {
      set paths [find_timing_paths -to $object -path_delay $delay_type -endpoint_path_count 1 \
        -group_path_count 1 {*}$corner_args]
      set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $handle "$variant\t$corner\t$check\t$name\t$slack"
    }
  }
  # reference pin of the port delays, as read
  foreach {delay_type} {max min} {
    puts $handle "$variant\t$corner\twns_$delay_type\t-\t[format %.2f [sta::worst_slack {*}$corner_args -$delay_type]]"
  }
}
close $handle
file rename -force $::env(CT_OUT).new $::env(CT_OUT)
