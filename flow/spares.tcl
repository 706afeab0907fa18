# Spare cells of bolgatanga, sourced by the global placement stage (flow/global_place.tcl)
#
# Groups of 16 spare cells are laid over the standard-cell rows after global placement, so that a
# later metal-only change finds placed and powered gates and flops near any logic. The rows are
# found by query, so no group lands under a macro or in its halo, where the rows are cut.
#
# Group sites:
# 1. a square grid of pitch $spare_pitch over the core, each point moved to the nearest spot within
#    $spare_grid_snap where the group's box lies on rows, or dropped;
# 2. more groups, one at a time at the farthest cell, until every register and logic cell lies
#    within $spare_reach (Manhattan) of a group: this fills the edges that macros cut from the grid;
# 3. the same with $spare_reach_control for the control units, whose small fixes are the most
#    likely: parser, sequencer, configuration registers and estimator control.
#
# spare_flops runs before the chains are stitched, so the spare flops join them; spare_gates runs
# after the tie repair, which would otherwise give each tied input a tie cell of its own.

set spare_pitch 25.0
# how far a grid point may move to reach the rows (um); points inside macros are dropped
set spare_grid_snap 2.5
set spare_reach 25.0
set spare_reach_control 20.0
# spots tried for a group that fills a gap lie on a lattice of 1 um; uncovered cells are counted
# in bins of $spare_bin (um)
set spare_bin 2.5
set spare_control_units {u_parser. u_sequencer. u_config. u_estimator.u_control.}
# the group's box, which must lie on rows (um)
set spare_box_width 4.0
set spare_box_height 1.6
# what one group holds, in order: kind, master, count
set spare_group_cells {
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L 3
  inv   INVx1_ASAP7_75t_L 3
  xor2  XOR2x2_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  buf   BUFx2_ASAP7_75t_L 2
  flop  SDFHx1_ASAP7_75t_L 2
}
# inputs on one tie cell, the kit's fanout limit
set spare_tie_fanout 8

# Rows by index from the lowest row: each entry lists the row's pieces as {x0 x1}.
proc spare_rows {} {
  set rows {}
  set y0 {}
  set height {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y0 eq "" || [$box yMin] < $y0} {
      set y0 [$box yMin]
    }
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $y0) / $height}] [list [$box xMin] [$box xMax]]
  }
  return [list $y0 $height $rows]
}

# whether the group's box centred at x y lies on rows in every row that it spans
proc spare_on_rows {rows x y} {
  global spare_box_width spare_box_height
  lassign $rows y0 height pieces
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hw [expr {$spare_box_width * $dbu / 2}]
  set hh [expr {$spare_box_height * $dbu / 2}]
  set first [expr {int(floor(($y - $hh - $y0) / double($height)))}]
  set last [expr {int(floor(($y + $hh - $y0) / double($height)))}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $pieces $index]} {
      return 0
    }
    set inside 0
    foreach piece [dict get $pieces $index] {
      lassign $piece x0 x1
      if {$x - $hw >= $x0 && $x + $hw <= $x1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# nearest spot on rows within the given radius (um, Manhattan), searched on a 1 um lattice in
# order of distance; {} if none
proc spare_snap {rows x y radius} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {int($radius)}]
  set offsets {}
  for {set dx -$steps} {$dx <= $steps} {incr dx} {
    for {set dy -$steps} {$dy <= $steps} {incr dy} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance <= $radius} {
        lappend offsets [list $distance $dx $dy]
      }
    }
  }
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset distance dx dy
    set px [expr {$x + $dx * $dbu}]
    set py [expr {$y + $dy * $dbu}]
    if {[spare_on_rows $rows $px $py]} {
      return [list $px $py]
    }
  }
  return {}
}

# Register and logic cells: placed standard cells that are neither taps nor ties nor spares, each
# at its centre, and the signal pins. Global placement leaves some over a macro's edge, where the legalizer will take
# them to the nearest row piece, so such a cell is counted at the end of the nearest piece.
proc spare_logic_cells {rows} {
  lassign $rows y0 height pieces
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]] ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set best {}
    set best_distance {}
    set index [expr {int(floor(($y - $y0) / double($height)))}]
    for {set step 0} {$step < 200 && $best_distance eq ""} {incr step} {
      foreach row [list [expr {$index - $step}] [expr {$index + $step}]] {
        if {![dict exists $pieces $row]} {
          continue
        }
        set ry [expr {$y0 + $row * $height + $height / 2}]
        foreach piece [dict get $pieces $row] {
          lassign $piece x0 x1
          set px [expr {$x < $x0 ? $x0 : ($x > $x1 ? $x1 : $x)}]
          set distance [expr {abs($px - $x) + abs($ry - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $px $ry]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 60 "no row near [$inst getName]"
    }
    lappend cells [list [$inst getName] {*}$best]
  }
  # The port buffers, placed after the groups, go beside their pins: each signal pin counts as a
  # cell at the nearest row end.
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      continue
    }
    set index [expr {int(floor(($y - $y0) / double($height)))}]
    set best {}
    set best_distance {}
    foreach row [list [expr {$index - 1}] $index [expr {$index + 1}]] {
      if {![dict exists $pieces $row]} {
        continue
      }
      set ry [expr {$y0 + $row * $height + $height / 2}]
      foreach piece [dict get $pieces $row] {
        lassign $piece x0 x1
        set px [expr {$x < $x0 ? $x0 : ($x > $x1 ? $x1 : $x)}]
        set distance [expr {abs($px - $x) + abs($ry - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best [list $px $ry]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend cells [list "port [$bterm getName]" {*}$best]
    }
  }
  return $cells
}

# Adds groups until every cell lies within reach (um) of a group. Each new group covers the
# farthest cell: of the spots on rows within reach of it, on a lattice of 1 um, the one that brings
# the most uncovered cells within reach is taken.
proc spare_cover {rows cells sites reach label} {
  global spare_bin
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set step [expr {int($spare_bin * $dbu)}]
  set distances {}
  foreach cell $cells {
    set nearest 1000000000
    foreach site $sites {
      set d [expr {abs([lindex $cell 1] - [lindex $site 0]) + abs([lindex $cell 2] - [lindex $site 1])}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    lappend distances $nearest
  }
  set added 0
  while 1 {
    set worst -1
    set worst_index -1
    set index 0
    foreach d $distances {
      if {$d > $worst} {
        set worst $d
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $limit} {
      break
    }
    lassign [lindex $cells $worst_index] name wx wy
    # uncovered cells near the farthest one, counted in bins of one lattice step
    set bins {}
    foreach cell $cells d $distances {
      lassign $cell - x y
      if {$d > $limit && abs($x - $wx) + abs($y - $wy) <= 2 * $limit} {
        dict incr bins "[expr {$x / $step}] [expr {$y / $step}]"
      }
    }
    set best {}
    set best_score -1
    set best_offset 0
    set span [expr {int($reach)}]
    for {set i -$span} {$i <= $span} {incr i} {
      for {set j -$span} {$j <= $span} {incr j} {
        if {abs($i) + abs($j) > $span} {
          continue
        }
        set cx [expr {$wx + $i * $dbu}]
        set cy [expr {$wy + $j * $dbu}]
        if {![spare_on_rows $rows $cx $cy]} {
          continue
        }
        set score 0
        dict for {bin count} $bins {
          lassign $bin bx by
          if {abs(($bx + 0.5) * $step - $cx) + abs(($by + 0.5) * $step - $cy) <= $limit} {
            incr score $count
          }
        }
        set offset [expr {abs($i) + abs($j)}]
        if {$score > $best_score || ($score == $best_score && $offset < $best_offset)} {
          set best [list $cx $cy]
          set best_score $score
          set best_offset $offset
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 61 "no room on the rows within $reach um of $name for a spare group"
    }
    lappend sites $best
    incr added
    lassign $best sx sy
    set index 0
    foreach cell $cells d $distances {
      set nd [expr {abs([lindex $cell 1] - $sx) + abs([lindex $cell 2] - $sy)}]
      if {$nd < $d} {
        lset distances $index $nd
      }
      incr index
    }
  }
  utl::info FLW 62 "spare groups: $added added so that every $label cell lies within $reach um"
  return $sites
}

proc spare_plan {} {
  global spare_pitch spare_grid_snap spare_reach spare_reach_control spare_control_units
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [spare_rows]
  set pitch [expr {$spare_pitch * $dbu}]
  set sites {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      set site [spare_snap $rows [expr {int($x)}] [expr {int($y)}] $spare_grid_snap]
      if {$site ne ""} {
        lappend sites $site
      }
    }
  }
  utl::info FLW 63 "spare groups: [llength $sites] on the $spare_pitch um grid"
  set cells [spare_logic_cells $rows]
  set sites [spare_cover $rows $cells $sites $spare_reach "register and logic"]
  set control {}
  foreach cell $cells {
    foreach prefix $spare_control_units {
      if {[string first $prefix [lindex $cell 0]] == 0} {
        lappend control $cell
        break
      }
    }
  }
  utl::info FLW 64 "spare groups: [llength $control] control cells"
  set sites [spare_cover $rows $control $sites $spare_reach_control "control"]
  # groups numbered from the southwest, row by row of the grid
  set keyed {}
  foreach site $sites {
    lappend keyed [list [expr {int([lindex $site 1] / $pitch)}] [lindex $site 0] [lindex $site 1]]
  }
  set sites {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sites [lrange $entry 1 2]
  }
  return $sites
}

# Cells of a group are set down in rows of four from the group's southwest corner; the placer
# legalizes them with the design.
proc spare_location {site index} {
  global spare_box_width spare_box_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $site x y
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  return [list [expr {int($x - $spare_box_width * $dbu / 2 + $column * 1.0 * $dbu)}] \
               [expr {int($y - $spare_box_height * $dbu / 2 + $row * 0.27 * $dbu)}]]
}

proc spare_create {name master_name site index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 65 "spare master $master_name is not in the library"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[spare_location $site $index]
  $inst setPlacementStatus PLACED
  return $inst
}

# Part 1, before the chains: plan the groups and create the spare flops on the ungated clock and
# the scan enable. Their D pins are tied in part 2, and SI and QN join the chains.
proc spare_flops {} {
  global spare_group_cells spare_sites
  set block [ord::get_db_block]
  set spare_sites [spare_plan]
  set clock [[$block findBTerm clk] getNet]
  set scan_enable [$block findNet scan_en]
  set group 0
  foreach site $spare_sites {
    set index 0
    foreach {kind master count} $spare_group_cells {
      for {set n 0} {$n < $count} {incr n} {
        if {$kind eq "flop"} {
          set inst [spare_create [format "spare_g%02d_%s_%d" $group $kind $n] $master $site $index]
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SE] connect $scan_enable
        }
        incr index
      }
    }
    incr group
  }
  utl::info FLW 66 "spare groups: [llength $spare_sites], spare flops created on [$clock getName]"
}

# Part 2, after the tie repair: create the gates, tie every data input low through tie cells
# shared within the group, set dont_touch on gates, ties and tie nets, and write the list.
proc spare_gates {list_file} {
  global spare_group_cells spare_sites spare_tie_fanout tie_low
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $list_file w]
  puts $handle "# spare cells written at global placement by flow/spares.tcl: name master group x y (um) role"
  set group 0
  set counts {}
  set untouchable {}
  foreach site $spare_sites {
    set inputs {}
    set index 0
    foreach {kind master count} $spare_group_cells {
      for {set n 0} {$n < $count} {incr n} {
        set name [format "spare_g%02d_%s_%d" $group $kind $n]
        if {$kind eq "flop"} {
          set inst [$block findInst $name]
          lappend inputs [$inst findITerm D]
        } else {
          set inst [spare_create $name $master $site $index]
          lappend untouchable $inst
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
              lappend inputs $iterm
            }
          }
        }
        lassign [$inst getLocation] x y
        puts $handle [format "%s %s %d %.3f %.3f spare" $name $master $group \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        dict incr counts $master
        incr index
      }
    }
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set name [format "spare_g%02d_tie_%d" $group $tie]
      set inst [spare_create $name [lindex $tie_low 0] $site $index]
      set net [odb::dbNet_create $block "${name}_lo"]
      [$inst findITerm [lindex $tie_low 1]] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend untouchable $inst $net
      lassign [$inst getLocation] x y
      puts $handle [format "%s %s %d %.3f %.3f tie" $name [lindex $tie_low 0] $group \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict incr counts "tie [lindex $tie_low 0]"
      incr tie
      incr index
    }
    incr group
  }
  close $handle
  global_connect
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  dict for {master count} $counts {
    utl::info FLW 67 "spare cells: $count $master"
  }
}
