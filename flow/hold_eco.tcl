# Post-route hold ECO of bolgatanga: delay cells on a routed database, routed incrementally
#
#   ECO_DB=build/postroute/bolgatanga.odb ECO_ENDPOINTS="build/eco/before_*.tsv" ECO_DIR=build/eco \
#     openroad -no_init -no_splash -exit flow/hold_eco.tcl
#
# The endpoints come from flow/hold_endpoints.tcl, one file for each corner, each listing
# the endpoints within the stage's margin of a hold miss on extracted RC. This session extracts
# nothing, since extraction drops the router's patches from the database in memory.
#
# Each endpoint in any file gets a chain of delay cells on its data pin, long enough to bring its
# hold slack at every corner to the stage's margin, unless the setup slack at that pin in mode func
# at SS is below the setup guard plus 40 ps for each cell past the first: a delay cell adds up to
# about 40 ps at SS, and such an endpoint is listed instead. Only the new cells move, and the nets
# whose pins changed lose their wires, so that the incremental global route and the detailed router
# route them afresh; keeping those wires stopped the router on a connectivity error (DRT-0206) in
# run r05. On run r06's post-route database one cell took the one hold miss from -5.4 to +14.2 ps at
# FF, and the router finished with no marker.

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(ECO_DIR)
file mkdir $out_dir
set setup_guard [expr {[info exists ::env(ECO_SETUP_GUARD)] ? $::env(ECO_SETUP_GUARD) : 60.0}]
set delay_cell HB1xp67_ASAP7_75t_R
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8.0}]
set longest_chain 4

# One delay cell added 32, 21 and 15 ps at SS, TT and FF on the scan_en paths to SE of run r18,
# where the input buffer of scan_en drove SE pins near the port directly. The chain length is
# reckoned with 30, 20 and 15 ps.
set cell_delay {SS 30.0 TT 20.0 FF 15.0}

source $flow_dir/corners.tcl
load_design $::env(ECO_DB) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# endpoints: the union of the corners' and modes' lists, each with its chain length
set endpoints {}
set setup_slack {}
set files [lsort [glob -nocomplain {*}$::env(ECO_ENDPOINTS)]]
if {![llength $files]} {
  utl::error FLW 97 "no endpoint list matches $::env(ECO_ENDPOINTS)"
}
foreach file_name $files {
  set handle [open $file_name]
  set summary 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      endpoint {
        set name [lindex $fields 1]
        if {![regexp {_(SS|TT|FF)\.tsv$} $file_name -> corner]} {
          utl::error FLW 112 "$file_name does not name a corner"
        }
        set cells [expr {max(1, int(ceil(($hold_margin - [lindex $fields 2]) / [dict get $cell_delay $corner])))}]
        if {![dict exists $endpoints $name] || [dict get $endpoints $name] < $cells} {
          dict set endpoints $name $cells
        }
        if {[string match *_SS.tsv [file tail $file_name]]} {
          dict set setup_slack [lindex $fields 1] [lindex $fields 3]
        }
      }
      summary {
        set summary 1
      }
      default {
        utl::error FLW 98 "$file_name: unread line '$line'"
      }
    }
  }
  close $handle
  if {!$summary} {
    utl::error FLW 99 "$file_name has no summary line"
  }
}
set chosen {}
set report [open $out_dir/eco_cells.txt w]
foreach name [lsort [dict keys $endpoints]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report "skipped\t$name\tnot a cell pin"
    utl::warn FLW 100 "$name is not a cell pin; no delay cell"
    continue
  }
  set cells [dict get $endpoints $name]
  if {$cells > $longest_chain} {
    puts $report "skipped\t$name\t$cells delay cells needed"
    utl::warn FLW 102 "$name needs $cells delay cells, more than $longest_chain; no delay cell"
    continue
  }
  set guard [expr {$setup_guard + 40.0 * ($cells - 1)}]
  if {[dict exists $setup_slack $name] && [dict get $setup_slack $name] < $guard} {
    puts $report "skipped\t$name\tsetup slack [dict get $setup_slack $name] ps at SS"
    utl::warn FLW 101 "$name has [dict get $setup_slack $name] ps of setup at SS; no delay cell"
    continue
  }
  lappend chosen $name
}
utl::info FLW 96 "[llength $chosen] endpoints get delay cells, from [dict size $endpoints] listed"

# clock cells on weak rails
# The core grid's M5 stripes stop short of the row right under a macro halo, so that row's rails reach
# M5 only where a stripe crosses the halo, up to 43 um apart. In run r18 six clock buffers on one such
# VDD rail under the maps gave 22.8 mV of static drop (3.26%) against 3.6 mV on the next rail down.
# Clock cells switch every cycle, so each one whose rail has no via to M5 within 10 um moves two
# rows down, or up if that rail is no better.
set rail_vias {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      # pdngen makes its via arrays as block vias
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match VIA23* [$via getName]]} {
        continue
      }
      dict lappend rail_vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
proc rail_reach {rail_vias y x} {
  set best 1e12
  foreach rail [list $y [expr {$y - 1}] [expr {$y + 1}]] {
    if {[dict exists $rail_vias $rail]} {
      foreach via [dict get $rail_vias $rail] {
        set best [expr {min($best, abs($via - $x))}]
      }
    }
  }
  return $best
}
proc weak_rows {rail_vias y_min y_max x limit} {
  expr {[rail_reach $rail_vias $y_min $x] > $limit || [rail_reach $rail_vias $y_max $x] > $limit}
}
set reach_limit [expr {10 * $dbu}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clkload|macro_clock_buffer_)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![weak_rows $rail_vias [$box yMin] [$box yMax] $x $reach_limit]} {
    continue
  }
  lassign [$inst getLocation] x_location y_location
  set step [expr {2 * $row_height}]
  if {[weak_rows $rail_vias [expr {[$box yMin] - $step}] [expr {[$box yMax] - $step}] $x $reach_limit]} {
    set step [expr {-$step}]
  }
  dict set moved [$inst getName] [list $x_location [expr {$y_location - $step}]]
  puts $report "moved\t[$inst getName]\t[expr {$x_location / double($dbu)}] [expr {$y_location / double($dbu)}]\
    to [expr {($y_location - $step) / double($dbu)}]"
}
utl::info FLW 103 "[dict size $moved] clock cells moved off rails without a via to M5 within 10 um"

if {![llength $chosen] && ![dict size $moved]} {
  close $report
  write_db $out_dir/bolgatanga.odb
  exit
}

# routing settings of the route stage
set_routing_layers -signal [join $signal_layers -] -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# delay cells at the endpoints, clock cells to their new rows
global_route -start_incremental
dict for {name location} $moved {
  [$block findInst $name] setLocation {*}$location
}
set touched {}
set index 0
foreach name $chosen {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  dict set touched [$net getName] 1
  # each new cell goes between the last one and the pin
  for {set cell 0} {$cell < [dict get $endpoints $name]} {incr cell} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_eco_$index \
      -net_name hold_eco_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts $report "delay\thold_eco_$index\t$name"
    incr index
  }
}
close $report
# insert_buffer appends a number to the names it is given.
foreach net [$block getNets] {
  if {[string match hold_eco_net_* [$net getName]]} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# only the new and the moved cells move
set locked {}
foreach inst [$block getInsts] {
  if {![string match hold_eco_* [$inst getName]] && ![dict exists $moved [$inst getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
write_db $out_dir/bolgatanga.odb
