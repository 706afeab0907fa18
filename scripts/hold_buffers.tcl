# Hold cells and hold buffers of a bolgatanga database by endpoint class, and their worth at one corner
#
#   HB_DB=build/cts/bolgatanga.odb HB_CORNER=TT HB_OUT=build/hold_buffers/cts.tsv \
#     openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
#   HB_DB=build/final/bolgatanga.odb HB_SPEF=build/eco/after.spef HB_CORNER=FF HB_OUT=build/hold_buffers/FF.tsv ...
#
# Hold cells and hold buffers are the instances that timing repair names hold<N> and the hold ECO
# stage hold_eco_<N>, whatever their master. Their class is the kind of endpoint that the output
# reaches (memory, scan_si, data, port, clock_gate, or mixed), in mode func with scan_en released.
#
# With HB_SPEF the session also times the database on extracted RC, as sign-off does, and gives for
# each cell the hold slack of the worst path through its output and the cell's own delay on that
# path, for a rising and a falling output. Slack less delay estimates the endpoint's slack with the
# cell taken out: the cell's derated delay is taken off every path through it, while the change of
# load, slew and wire that a removal brings is not modelled, and neither is removing several cells
# of one chain together.
#
# HB_OUT has a head line, one line a cell and an end line with the count:
#   database  DB  CORNER
#   cell  NAME  MASTER  CLASS  ENDPOINTS  [SLACK_RISE  DELAY_RISE  SLACK_FALL  DELAY_FALL]
#   end  COUNT
# A transition that no hold path takes through the cell reads '-'.

set script_dir [file dirname [info script]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

foreach name {HB_DB HB_CORNER HB_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 120 "$name is not set"
  }
}
set db $::env(HB_DB)
set corner $::env(HB_CORNER)
set out $::env(HB_OUT)
set spef [expr {[info exists ::env(HB_SPEF)] ? $::env(HB_SPEF) : ""}]
if {[lsearch {SS TT FF} $corner] < 0} {
  utl::error FLW 121 "corner $corner is not known"
}
foreach file [concat $db $spef] {
  if {![file isfile $file]} {
    utl::error FLW 122 "$file does not exist"
  }
}
file mkdir [file dirname $out]

# design
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $db
# The SPEF goes before the SDC, since the port delays take their reference from the clock arrivals
# found when the SDC is read, and again after it for the loads that the SDC sets.
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) func
read_sdc $flow_dir/bolgatanga.sdc
if {$spef ne ""} {
  read_spef $spef
}
unset_case_analysis [get_ports scan_en]

# hold cells
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] || [regexp {^hold_eco_[0-9]+$} $name]} {
    dict set cells $name [[$inst getMaster] getName]
  }
}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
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

# Worst hold path through the output, and the cell's delay on it, for one output transition.
# The delay is read off the path, so it carries the SDC's early derate.
proc worst_through {name transition} {
  set paths [find_timing_paths -path_delay min -${transition}_through [get_pins $name/Y] \
    -group_path_count 1 -endpoint_path_count 1 -slack_max 1e6]
  if {![llength $paths]} {
    return {- -}
  }
  set path [lindex $paths 0]
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq "$name/Y"} {
      return [list [format %.2f [get_property $path slack]] [format %.2f [expr {$arrival - $previous}]]]
    }
    set previous $arrival
  }
  utl::error FLW 123 "$name/Y is not on the path found through it"
}

# one line a cell
set handle [open $out.new w]
puts $handle "database\t$db\t$corner"
dict for {name master} $cells {
  set classes {}
  set count 0
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    dict set classes [pin_class $pin] 1
    incr count
  }
  set class [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : \
    ([dict size $classes] ? "mixed" : "none")}]
  set fields [list cell $name $master $class $count]
  if {$spef ne ""} {
    lappend fields {*}[worst_through $name rise] {*}[worst_through $name fall]
  }
  puts $handle [join $fields \t]
}
puts $handle "end\t[dict size $cells]"
close $handle
file rename -force $out.new $out
utl::info FLW 124 "$corner: [dict size $cells] hold cells and buffers in $db"
