# Timing of one ECO database at one corner, on extracted RC
#
#   ET_DB=build/eco940/r0/bolgatanga.odb ET_CORNER=FF ET_PERIOD=940 ET_SPEF=build/eco940/r1/before.spef \
#     ET_EXTRACT=1 ET_OUT=build/eco940/r1/before_FF openroad -no_init -no_splash -exit eco/timing.tcl
#
# One corner a session, as sign-off times them, since with several corners loaded the fast corner
# would be timed with slow delays. Setup is read in mode func, hold in mode func with scan_en held at
# 0 and again with it released, which adds the shift paths from QN to SI (mode shift, which leaves
# scan_en free, has the same minimum port delays).
#
# ET_OUT.tsv holds one summary line per check and state of scan_en, the failing setup endpoints
# grouped by start and end unit, and, for every cell whose worst hold slack through an output pin is
# below 60 ps with scan_en released, that slack. ET_OUT_paths.rpt has the worst setup paths.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

foreach name {ET_DB ET_CORNER ET_PERIOD ET_SPEF ET_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 130 "$name is not set"
  }
}
set corner $::env(ET_CORNER)
set spef $::env(ET_SPEF)
set out $::env(ET_OUT)
if {[lsearch {SS TT FF} $corner] < 0} {
  utl::error FLW 131 "corner $corner is not known"
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(ET_DB)
if {[info exists ::env(ET_EXTRACT)] && $::env(ET_EXTRACT)} {
  # via resistances of sign-off's extraction; the technology file has none
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
# The SPEF goes in before the SDC, because the port delays take the register clock pin nearest the
# mean arrival as reference when the SDC is read, and again after it, since loads set by the SDC
# reach the timer only then.
read_spef $spef
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) func
set ::env(BOLGATANGA_PERIOD) $::env(ET_PERIOD)
read_sdc $flow_dir/bolgatanga.sdc
read_spef $spef

proc count_failing {delay_type} {
  return [llength [find_timing_paths -path_delay $delay_type -slack_max 0.0 -group_path_count 1000000 \
    -endpoint_path_count 1]]
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  regexp {^([^./]+)} [get_full_name $pin] -> unit
  return $unit
}

set handle [open $out.tsv.new w]
puts $handle [format "summary\t%s\tsetup\theld\t%.2f\t%.2f\t%d" $corner [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [count_failing max]]
puts $handle [format "summary\t%s\thold\theld\t%.2f\t%.2f\t%d" $corner [sta::worst_slack -min] \
  [sta::total_negative_slack -min] [count_failing min]]

# failing setup endpoints by unit
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 \
    -endpoint_path_count 1] {
  dict incr failing "[unit_of [get_property $path startpoint]]\t[unit_of [get_property $path endpoint]]"
}
dict for {units count} $failing {
  puts $handle "units\t$units\t$count"
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} \
  -digits 1 > ${out}_paths.rpt

# hold with scan_en released, and the hold slack through every cell near a miss
unset_case_analysis [get_ports scan_en]
puts $handle [format "summary\t%s\thold\treleased\t%.2f\t%.2f\t%d" $corner [sta::worst_slack -min] \
  [sta::total_negative_slack -min] [count_failing min]]
set worst {}
foreach pin [get_pins -filter "direction == output" */*] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= 60.0} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
dict for {name slack} $worst {
  puts $handle [format "cell\t%s\t%.2f" $name $slack]
}
close $handle
file rename -force $out.tsv.new $out.tsv
puts [exec grep ^summary $out.tsv]
