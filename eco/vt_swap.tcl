# Setup repair of a routed ECO database by threshold swaps, at SS on extracted RC
#
#   VS_DB=build/eco940/r0/bolgatanga.odb VS_SPEF=build/eco940/r1/before.spef VS_PERIOD=940 \
#     VS_HOLD="build/eco940/r1/before_*.tsv" VS_FLOOR="SS 18.0 TT 11.7 FF 5.3" VS_GUARD=10 \
#     VS_OUT=build/eco940/r1 openroad -no_init -no_splash -exit eco/vt_swap.tcl
#
# The flavors of a cell share their layout but for the implant layers, so a swap moves no pin, wire
# or neighbour, and the routing stays as it is. On every endpoint with less than VS_TARGET ps of
# setup slack, the cell with the longest stage delay on its worst path is stepped one flavor faster
# (RVT to LVT, LVT to SLVT), and the step stands only if the slack through the cell improves. This
# repeats until no endpoint is short or no step helps.
#
# Clock gates, tie cells and the clock tree are never touched. A flop may be swapped in place, which
# also speeds its shift path from QN to the next SI. A cell is taken only if its
# hold slack through an output pin, with scan_en released, is at least VS_GUARD ps above the
# base's hold WNS at every corner (VS_FLOOR), as read from the VS_HOLD tables of eco/timing.tcl.
# With VS_CELLS=logic no flop is swapped.
# The swaps go to VS_OUT/swaps.txt, and the database, DEF and netlist to VS_OUT/bolgatanga.*.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

foreach name {VS_DB VS_SPEF VS_PERIOD VS_HOLD VS_FLOOR VS_GUARD VS_OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 140 "$name is not set"
  }
}
set out_dir $::env(VS_OUT)
set guard $::env(VS_GUARD)
set target [expr {[info exists ::env(VS_TARGET)] ? $::env(VS_TARGET) : 1.0}]
set floors $::env(VS_FLOOR)

# hold slack through cells near a miss, worst of the corners' margins over their floors
set hold_room {}
set files [lsort [glob -nocomplain {*}$::env(VS_HOLD)]]
if {[llength $files] != [dict size $floors]} {
  utl::error FLW 141 "expected one hold table per corner of '$floors', found [llength $files]"
}
foreach file_name $files {
  set handle [open $file_name]
  set corner ""
  set cells 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      summary {
        set corner [lindex $fields 1]
      }
      units {
      }
      cell {
        if {$corner eq "" || ![dict exists $floors $corner]} {
          utl::error FLW 142 "$file_name: a cell line before the summary of a known corner"
        }
        set room [expr {[lindex $fields 2] - [dict get $floors $corner]}]
        set name [lindex $fields 1]
        if {![dict exists $hold_room $name] || $room < [dict get $hold_room $name]} {
          dict set hold_room $name $room
        }
        incr cells
      }
      default {
        utl::error FLW 143 "$file_name: unread line '$line'"
      }
    }
  }
  close $handle
  utl::info FLW 144 "$file_name: corner $corner, $cells cells within 60 ps of a hold miss"
}

# design at SS
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(VS_DB)
set db [ord::get_db]
set block [ord::get_db_block]
read_spef $::env(VS_SPEF)
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) func
set ::env(BOLGATANGA_PERIOD) $::env(VS_PERIOD)
read_sdc $flow_dir/bolgatanga.sdc
read_spef $::env(VS_SPEF)

# cells that no swap may touch: the clock tree, which drives the clock nets
set frozen_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set frozen_cells [[$iterm getInst] getName] 1
    }
  }
}

proc faster_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavor]} {
    return ""
  }
  if {[regexp {^(TIE|FILLER|TAPCELL|DECAP)} $base]} {
    return ""
  }
  set next [dict get {R L L SL} $flavor]
  return ${base}_ASAP7_75t_$next
}

proc eligible {inst} {
  global frozen_cells hold_room guard
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [string match spare_* $name] ||
      [dict exists $frozen_cells $name]} {
    return 0
  }
  if {[info exists ::env(VS_CELLS)] && $::env(VS_CELLS) eq "logic" && [$master isSequential]} {
    return 0
  }
  if {[dict exists $hold_room $name] && [dict get $hold_room $name] < $guard} {
    return 0
  }
  return 1
}

# WNS and TNS are summed from the paths, since the timer's running worst slack reads a few hundred
# picoseconds low after a swap in this session while every path reads right.
proc setup_summary {} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 \
    -endpoint_path_count 1] 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format "WNS %.2f ps, TNS %.2f ps" $worst $total]
}

proc short_paths {} {
  global target
  return [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000000 \
    -endpoint_path_count 1]
}

utl::info FLW 145 [format "before: %s, %d endpoints below %.1f ps" [setup_summary] \
  [llength [short_paths]] $target]

# swaps
set swapped {}
set skipped_hold 0
for {set iteration 1} {$iteration <= 60} {incr iteration} {
  # The paths are copied out in full before anything else is asked of the timer, since a swap or a
  # further query can free them.
  set copies {}
  foreach path [short_paths] {
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set output [expr {![$pin is_top_level_port] && [get_property $pin direction] eq "output"}]
      lappend points [list [get_full_name $pin] $output [get_property $point arrival]]
    }
    lappend copies $points
  }

  # A path starts at the launching flop's output, whose stage delay counts from its clock pin.
  set candidates {}
  foreach points $copies {
    set stages {}
    set previous ""
    foreach point $points {
      lassign $point name output arrival
      if {$previous eq "" && $output} {
        set clock_pin [get_pins -quiet [file dirname $name]/CLK]
        if {[llength $clock_pin]} {
          set previous [get_property $clock_pin arrival_max_rise]
        }
      }
      if {$previous ne "" && $output} {
        lappend stages [list $name [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend candidates [lsort -real -decreasing -index 1 $stages]
  }
  if {![llength $candidates]} {
    break
  }

  set count 0
  set tried {}
  foreach stages $candidates {
    foreach stage $stages {
      set name [lindex $stage 0]
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set inst_name [$inst getName]
      if {[dict exists $tried $inst_name]} {
        continue
      }
      dict set tried $inst_name 1
      set master [[$inst getMaster] getName]
      set twin [faster_twin $master]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
        continue
      }
      if {![eligible $inst]} {
        incr skipped_hold
        continue
      }
      set before [get_property $pin slack_max]
      $inst swapMaster [$db findMaster $twin]
      if {[get_property [get_pins $name] slack_max] <= $before + 0.1} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      if {![dict exists $swapped $inst_name]} {
        dict set swapped $inst_name $master
      }
      incr count
      break
    }
  }
  utl::info FLW 146 [format "iteration %d: %d short paths, %d swaps, %s" $iteration \
    [llength $candidates] $count [setup_summary]]
  if {!$count} {
    break
  }
}

set short [llength [short_paths]]
utl::info FLW 147 [format "after: %s, %d endpoints below %.1f ps, %d cells swapped, %d skipped for hold" \
  [setup_summary] $short $target [dict size $swapped] $skipped_hold]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out_dir/swapped_paths.rpt

# outputs
set handle [open $out_dir/swaps.txt w]
dict for {name master} $swapped {
  puts $handle "$name\t$master\t[[[$block findInst $name] getMaster] getName]"
}
close $handle
set filler_masters {}
foreach flavor {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_db $out_dir/bolgatanga.odb
write_def $out_dir/bolgatanga.def
write_verilog -remove_cells $filler_masters $out_dir/bolgatanga.v
