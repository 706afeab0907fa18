# Functional patch of the base's final database: build, place, repair and route in one session
#
#   FIX_DB=build/final/bolgatanga.odb FIX_PATCH=build/fix/eco/patch.json FIX_OUT=build/fix/eco \
#     openroad -no_init -no_splash -exit eco/fix/functional.tcl
#
# FIX_PATCH comes from eco/fix/netlist_patch.py. Every start cell stays where it is: the new cells
# go on free sites next to the cells that they connect to, after the fillers under those sites are
# taken out (the final stage fills the gaps again), and only the nets whose pins changed are routed.

set flow_dir [file dirname [info script]]/../../flow
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count
package require json

set out_dir $::env(FIX_OUT)
file mkdir $out_dir
set handle [open $::env(FIX_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

source $flow_dir/corners.tcl
load_design $::env(FIX_DB) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/functional.txt w]

# routing settings of the route stage
set_routing_layers -signal [join $signal_layers -] -clock M5-M6
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# the patch's nets, cells and register inputs
proc patch_net {reference} {
  lassign $reference kind name
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      utl::error FLW 150 "base net $name not found"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc patch_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 151 "no master $name"
  }
  return $master
}

set touched_nets {}
set new_insts {}
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [patch_master [dict get $cell master]] [dict get $cell name]]
  lappend new_insts $inst
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}
set new_flops {}
foreach flop [dict get $patch flops] {
  set inst [odb::dbInst_create $block [patch_master [dict get $flop master]] [dict get $flop name]]
  lappend new_insts $inst
  lappend new_flops $inst
  [$inst findITerm D] connect [patch_net [dict get $flop D]]
  [$inst findITerm QN] connect [patch_net [dict get $flop QN]]
}
set released {}
set reconnected {}
foreach item [dict get $patch reconnect] {
  set register [$block findInst [dict get $item register]]
  if {$register eq "NULL"} {
    utl::error FLW 152 "register [dict get $item register] not found"
  }
  set iterm [$register findITerm [dict get $item pin]]
  lappend released [$iterm getNet]
  dict set touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [patch_net [dict get $item net]]
  lappend reconnected $iterm
}
utl::info FLW 153 "[llength [dict get $patch cells]] logic cells and [llength $new_flops] flops added,\
  [llength $reconnected] register inputs reconnected"

# Sweep: from the nets that lost a register input, drivers left without a load go, and then the
# drivers of their inputs in turn. Cells without a load before the edit (the tree's dummy loads)
# are never looked at.
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set candidates {}
foreach net $released {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend candidates [$driver getInst]
  }
}
set swept {}
while {[llength $candidates]} {
  set inst [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $new_insts $inst] >= 0 || [$inst isBlock] || [string match {TIE*} $master]
      || [string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]} {
    continue
  }
  if {![unloaded $inst]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  lappend swept "[$inst getName] $master"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    dict set touched_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend candidates [$driver getInst]
    }
  }
}
foreach line $swept {
  puts $report "swept\t$line"
}
utl::info FLW 154 "[llength $swept] cells without a load swept"

proc find_register {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$prefix\$" $name] == 0} {
      return $inst
    }
  }
  utl::error FLW 160 "no register $prefix"
}

# Clock gates upstream of a clock net, walking driver to driver up to the port.
proc gates_upstream {net} {
  set gates {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
  }
  return $gates
}

# The scan load that a flop's QN reaches through buffers and hold cells: an SI pin or a port.
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$iterm getMTerm] eq [$master findMTerm SI]} {
        return [list pin $iterm]
      }
      if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  utl::error FLW 161 "no scan successor of [$flop getName]"
}

# New flops: clock, scan enable and chain from a named register beside them. Each reference
# register sits in the same unit and on a leaf of the ungated clk branch, which is checked here.
set references {
  u_estimator.u_capture.kept_good u_estimator.u_capture.open
  u_sequencer.size_error u_sequencer.estimate_running
}
set touched_nets {}
foreach flop $new_flops {
  set name [$flop getName]
  set key [lindex [split [string map {\\ {}} $name] \$] 0]
  if {![dict exists $references $key]} {
    utl::error FLW 162 "no reference register for the new flop $key"
  }
  set reference [find_register [dict get $references $key]]
  set leaf [[$reference findITerm CLK] getNet]
  set gates [gates_upstream $leaf]
  if {[llength $gates]} {
    utl::error FLW 163 "leaf [$leaf getName] of [$reference getName] is behind the clock gates $gates"
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$reference findITerm SE] getNet]

  # into the chain right after the reference register
  lassign [scan_successor $reference] kind successor
  set flop_qn [[$flop findITerm QN] getNet]
  if {$kind eq "pin"} {
    set old_net [$successor getNet]
    $successor disconnect
    $successor connect $flop_qn
  } else {
    set old_net [$successor getNet]
    utl::error FLW 164 "[$reference getName] ends a chain; not handled"
  }
  [$flop findITerm SI] connect [[$reference findITerm QN] getNet]
  dict set touched_nets [$old_net getName] 1
  dict set touched_nets [[[$reference findITerm QN] getNet] getName] 1
  dict set touched_nets [$leaf getName] 1
  dict set touched_nets [[[$reference findITerm SE] getNet] getName] 1
  $flop setLocation {*}[$reference getLocation]
  puts $report "flop\t$name\tclock leaf [$leaf_buffer getName] ([$leaf getName]), no clock gate upstream\tafter [$reference getName] in the chain, before [[$successor getInst] getName]"
  utl::info FLW 165 "$name: clock leaf [$leaf_buffer getName], chain after [$reference getName]"
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}

# the new clock sinks, for the clock check and the count of touched cells
set handle [open $out_dir/new_sinks.txt w]
foreach flop $new_flops {
  puts $handle [$flop getName]
}
close $handle


# Places: a new logic cell starts at the mean of the cells that it connects to, placed ones
# first; new cells that connect only to new cells follow in later passes.
proc connected_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach pass {1 2 3 4 5 6} {
  foreach inst $new_insts {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[$inst getPlacementStatus] ne "NONE" && $pass == 1} {
      continue
    }
    set place [connected_mean $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 166 "[$inst getName] connects to no placed cell"
  }
}

# Fillers out of a window around each new cell (two rows and 1.5 um each way), so that the
# legalizer finds free sites there. Fillers are sorted into rows first.
set reach_x [expr {round(1.5 * $dbu)}]
set reach_y [expr {round(0.6 * $dbu)}]
set rows {}
foreach filler [$block getInsts] {
  if {[string match FILLER* [[$filler getMaster] getName]]} {
    lassign [$filler getLocation] fx fy
    dict lappend rows $fy [list $fx $filler]
  }
}
set removed_fillers 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  dict for {row fillers} $rows {
    if {abs($row - $y) > $reach_y} {
      continue
    }
    set kept {}
    foreach entry $fillers {
      lassign $entry fx filler
      if {abs($fx - $x) <= $reach_x} {
        odb::dbInst_destroy $filler
        incr removed_fillers
      } else {
        lappend kept $entry
      }
    }
    dict set rows $row $kept
  }
}
utl::info FLW 167 "$removed_fillers fillers taken out around [llength $new_insts] new cells"

# Only the new cells move: every other placed cell is locked around the legalizer.
proc place_new_cells {new_insts} {
  set new_names {}
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells $new_insts
check_placement -verbose

# Hold of the patch's endpoints on placement parasitics, at both corners and with scan_en
# released: the changed register inputs, the new flops' data and scan inputs, and the scan input
# after each new flop. An endpoint below the margin gets a delay cell. The margin is the route
# stage's for scan paths, the largest of its classes, since these few endpoints are timed only here.
set hold_margin 14.5
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set endpoints {}
foreach iterm $reconnected {
  lappend endpoints [iterm_pin $iterm]
}
foreach flop $new_flops {
  lappend endpoints [iterm_pin [$flop findITerm D]] [iterm_pin [$flop findITerm SI]]
  set qn [[$flop findITerm QN] getNet]
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend endpoints [iterm_pin $iterm]
    }
  }
}
set hold_cells_added {}
set index 0
foreach pin $endpoints {
  set hold_slack [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  puts $report [format "endpoint\t%s\thold %.1f ps\tsetup %.1f ps" [get_full_name $pin] $hold_slack $setup_slack]
  if {$hold_slack < $hold_margin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    with_hold_cells {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name fix_hold_$index \
        -net_name fix_hold_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[string match fix_hold_* [$inst getName]]} {
    lappend hold_cells_added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
utl::info FLW 168 "[llength $hold_cells_added] delay cells on [llength $endpoints] endpoints of the patch"
if {[llength $hold_cells_added]} {
  place_new_cells $hold_cells_added
  check_placement -verbose
}
set new_insts [concat $new_insts $hold_cells_added]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report "placed\t[$inst getName]\t[[$inst getMaster] getName]\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]"
}

# routing: the touched nets lose their wires and are routed again
set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "rerouted\t$name"
}
utl::info FLW 169 "$rerouted nets routed again"
close $report
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/functional_drc.rpt -verbose 1
write_db $out_dir/bolgatanga.odb
