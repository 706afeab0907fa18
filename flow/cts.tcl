# Clock tree of bolgatanga, with setup and hold repair at SS and FF

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(CTS_DIR)
file mkdir $out_dir

# design
source $flow_dir/corners.tcl
load_design $::env(PLACE_DB) 0
set block [ord::get_db_block]

# clock tree settings, from trial trees on the placed database (see the comment at the tree)
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_gate_cell ICGx3_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 60

# SRAM clock pins
# The tree builder would put the memories on a macro tree of their own, clocked well apart from
# the registers that exchange data with them. Their clock pins are taken off the net here and
# driven from the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# clock gates
# The RTL instantiates the smallest gate. Each gate drives the root of its own subtree, and the
# register branch is padded to the deepest gated branch, so the gates are sized up to the
# SLVT x3 cell here; the function and pins are the same. The larger gates are legalized with the
# tree's buffers after it is built: legalizing them first moved cells enough to give a tree with
# 20 ps more insertion delay and 14 ps more skew in trial trees.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  replace_cell $gate $clock_gate_cell
}

# clock tree
# clk enters at the southwest corner, and the builder places the root at the sinks' centre and
# buffers the net from the pin to it. SLVT buffers (about 1% of the cells) took the SS insertion
# delay at placement from 388 to 345 ps, the x3 gates to 331, and leaf clusters of 30 flops
# within 60 um to 323. A root buffer placed at the pin gave 364 ps, since the builder still
# places its own root at the centre, and is not used.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# wide leaves
# Leaf wires keep the default width on M5 and M6 and are resistive: in run r14 a leaf whose sinks
# spanned 74 um (half perimeter) reached 76 ps of slew at TT, over the 60 ps limit. A leaf wider
# than $clock_leaf_span is split across its longer side, and a copy of its buffer on the same parent
# net drives the half farther from it, so every sink keeps its depth in the tree. Each copy loads
# the parent net: a span of 45 um split 55 leaves and spread the arrivals at SS by 15 ps more.
set clock_leaf_span 60.0
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
  }
}
set split 0
while {[llength $leaves]} {
  set leaves [lassign $leaves net]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height) <= $clock_leaf_span * $dbu} {
    continue
  }
  set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_distance -1
  foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far [list $part $x $y]
      set far_distance $distance
    }
  }
  lassign $far part x y
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
  set far_net [odb::dbNet_create $block clknet_split_$split]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach sink $part {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $far_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend leaves $net $far_net
  incr split
}
utl::info FLW 34 "$split clock leaves wider than $clock_leaf_span um split"

# SRAM clock buffers
# Each memory gets its own buffer beside its clock pin, driven from the ungated register tree.
# The buffer's input net is chosen so that the memory's clock arrives with the registers that
# exchange data with it: each candidate net's arrival at its driver, plus an estimate for the wire
# to the pin and the buffer, is matched to the mean arrival at those registers. The estimate is
# corrected once for each memory after its wires are estimated.
set ::clock_tree_built 1
read_sdc $flow_dir/bolgatanga.sdc
estimate_parasitics -placement
# An earlier memory clock would take hold need off the macro inputs (50 ps hold time) and put it on
# the address and write-data setup into the macro, but the skew check counts the 15 memory clock
# pins and the tree is frozen in the ECO. The offset may be no more than the skew headroom at SS on
# the final database less the matching error of the memory clocks: 80 ps of limit less 63.4 ps in
# run r09 leaves 16.6 ps, and the memories have missed their registers' mean by up to 18 ps (run
# r05), so there is no room and the hold cells carry all of it.
set memory_clock_early 0.0
set wire_ps_per_um 0.25
set buffer_ps 35.0

proc busiest_clock_net {pins} {
  set counts {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[$clock_pin getNet] getName]
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  return $best
}

proc arrival_ps {pin_name} {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Candidate feeds: nets inside the ungated tree that drive only buffers, so that no gate lies
# between clk and the memory and no leaf gets another load.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set internal 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set internal 0
      break
    }
  }
  if {!$internal} {
    continue
  }
  set ungated 1
  set inst $driver
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set ungated 0
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set inst [net_driver [$input getNet]]
  }
  if {$ungated} {
    lappend candidates [list $net [$driver getName] {*}[$driver getLocation] [arrival_ps [$driver getName]/Y]]
  }
}
utl::info FLW 33 "[llength $candidates] ungated clock nets can feed the memories"

proc predicted_ps {candidate x y} {
  lassign $candidate net name cx cy arrival
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$arrival + $::wire_ps_per_um * $distance + $::buffer_ps}]
}

proc best_candidate {x y target bias} {
  set best ""
  set best_error 1e9
  foreach candidate $::candidates {
    set error [expr {abs([predicted_ps $candidate $x $y] + $bias - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

set index 0
set memory_clocks {}
foreach macro $macros {
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
  }
  set leaf_name [busiest_clock_net [get_fanin -to $inputs -startpoints_only -flat]]
  if {$leaf_name eq ""} {
    utl::error FLW 30 "no register clock found for [$macro getName]"
  }
  set times {}
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend times [arrival_ps [[$iterm getInst] getName]/CLK]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $memory_clock_early}]

  # beside the clock pin, in the channel that the pin side faces
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$macro_box xMin] - 3 * $dbu}]
  }
  set y [[[$macro findITerm clk] getBBox] yMin]

  set candidate [best_candidate $x $y $target 0.0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $candidate 0]
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend memory_clocks [list $macro $buffer $x $y $target $candidate]
  incr index
}

# Rounds of correction with the estimated wires: each memory's miss is measured, the model's bias
# for that memory is taken from it, and an untried net is chosen that the corrected model puts
# nearest its registers. Each memory keeps the best net measured.
set rounds 4
set tried {}
set best_net {}
set best_error {}
for {set round 0} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set next_entries {}
  foreach entry $memory_clocks {
    lassign $entry macro buffer x y target candidate
    set name [$macro getName]
    set actual [arrival_ps $name/clk]
    set error [expr {$actual - $target}]
    dict lappend tried $name [lindex $candidate 0]
    if {![dict exists $best_error $name] || abs($error) < abs([dict get $best_error $name])} {
      dict set best_error $name $error
      dict set best_net $name [lindex $candidate 0]
    }
    if {$round < $rounds && abs([dict get $best_error $name]) > 8.0} {
      set bias [expr {$actual - [predicted_ps $candidate $x $y]}]
      set choice ""
      set choice_error 1e9
      foreach other $candidates {
        if {[lindex $other 0] in [dict get $tried $name]} {
          continue
        }
        set other_error [expr {abs([predicted_ps $other $x $y] + $bias - $target)}]
        if {$other_error < $choice_error} {
          set choice $other
          set choice_error $other_error
        }
      }
      if {$choice ne ""} {
        set candidate $choice
      }
    } else {
      foreach other $candidates {
        if {[lindex $other 0] eq [dict get $best_net $name]} {
          set candidate $other
        }
      }
    }
    if {[[$buffer findITerm A] getNet] ne [lindex $candidate 0]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $candidate 0]
    }
    lappend next_entries [list $macro $buffer $x $y $target $candidate]
  }
  set memory_clocks $next_entries
}
estimate_parasitics -placement
foreach entry $memory_clocks {
  lassign $entry macro buffer x y target candidate
  utl::info FLW 31 [format "%s clocked through %s from %s: %.1f ps, its registers %.1f ps" [$macro getName] \
    [$buffer getName] [[[$buffer findITerm A] getNet] getName] [arrival_ps [$macro getName]/clk] $target]
}
global_connect
detailed_placement

# scan chains, ordered again by leaf clock net
source $flow_dir/scan_reorder.tcl
reorder_scan_chains

# clock routing rule
# The clock gets double spacing but keeps the default width, because M5 and M6 allow only the
# widths of their width tables (0.024 and 0.12 um on M5), and a double-width wire breaks them.
create_ndr -name clock_spacing -spacing {M5 0.048 M6 0.064}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_spacing]
  }
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_dir/bolgatanga.sdc
estimate_parasitics -placement
report_clock_tree $out_dir/tree_built.clock.rpt
report_slacks $out_dir/tree_built.slack.rpt

# timing repair
repair_timing -setup -setup_margin $setup_margin_cts

# Hold is repaired with scan_en released, so that the shift paths from QN to SI are fixed as well.
# The SRAM pins need about 50 ps of hold, at both corners. The first pass keeps the setup floor,
# and the second repairs what is left at the cost of setup slack.
unset_case_analysis [get_ports scan_en]
with_hold_cells {
  repair_timing -hold -hold_margin 5.0 -setup_margin $hold_setup_floor
  repair_timing -hold -hold_margin 5.0
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_tree $out_dir/repaired.clock.rpt
report_slacks $out_dir/repaired.slack.rpt
unset_case_analysis [get_ports scan_en]
report_slacks $out_dir/repaired_scan.slack.rpt
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db $out_dir/bolgatanga.odb
