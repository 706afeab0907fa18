# ECO revision against its base: touched cells within 4% and the frozen items unchanged
#
#   ECO_BASE=build/final/bolgatanga.odb ECO_FINAL=build/eco940/final/bolgatanga.odb \
#     openroad -no_init -no_splash -exit scripts/check_eco_budget.tcl
#
# The budget counts the base's placed standard cells, without macros, taps, filler and decap, as
# the specification's ECO section states. A cell counts once if it was added, removed, resized
# (Vt swaps included) or moved. The flops, the clock tree (its cells, their places and its sinks),
# the ports and their pin shapes, and the die and core must be the same in both databases.

#
# For the functional revision, ECO_SHARE=0.01 gives its 1% budget, ECO_NEW_FLOPS names a file with
# the flops that the patch adds (they and their clock pins may be new), ECO_NO_MOVES=1 fails on any
# moved start cell, and ECO_ESTIMATE names the file with the count estimated before the change.
set budget_share [expr {[info exists ::env(ECO_SHARE)] ? $::env(ECO_SHARE) : 0.04}]
set new_flops {}
if {[info exists ::env(ECO_NEW_FLOPS)]} {
  set handle [open $::env(ECO_NEW_FLOPS)]
  set new_flops [split [string trim [read $handle]] \n]
  close $handle
}

proc counted {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} &&
    ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc contents {file_name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file_name
  set block [[$db getChip] getBlock]

  set cells {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops [$inst getName]
    }
    if {[counted $master]} {
      lassign [$inst getOrigin] x y
      dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    }
  }

  # clock tree: buffers, inverters and gates from clk down to the register and macro clock pins
  set tree {}
  set sinks {}
  set nets [list [[$block findBTerm clk] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || ([$master isSequential] && !([string match ICG* [$master getName]] && $pin eq "CLK"))} {
        dict set sinks "[$inst getName]/$pin" [$net getName]
        continue
      }
      lassign [$inst getOrigin] x y
      dict set tree [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [dict create cells $cells flops [lsort $flops] tree $tree sinks $sinks ports $ports outline $outline]
}

foreach name {ECO_BASE ECO_FINAL} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check-eco-budget: FAIL, $name is not set or its database does not exist"
    exit 1
  }
}
set base [contents $::env(ECO_BASE)]
set eco [contents $::env(ECO_FINAL)]

# touched cells
set base_cells [dict get $base cells]
set eco_cells [dict get $eco cells]
set added 0
set removed 0
set resized 0
set vt_swapped 0
set moved 0
dict for {name fields} $base_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
    continue
  }
  set now [dict get $eco_cells $name]
  if {[lindex $now 0] ne [lindex $fields 0]} {
    incr resized
    regsub {_ASAP7_75t_(L|R|SL)$} [lindex $fields 0] "" base_function
    regsub {_ASAP7_75t_(L|R|SL)$} [lindex $now 0] "" eco_function
    if {$base_function eq $eco_function} {
      incr vt_swapped
    }
  } elseif {[lrange $now 1 end] ne [lrange $fields 1 end]} {
    incr moved
  }
}
dict for {name fields} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
  }
}
set denominator [dict size $base_cells]
set limit [expr {int(floor($budget_share * $denominator))}]
set touched [expr {$added + $removed + $resized + $moved}]

set faults {}
if {$denominator == 0} {
  lappend faults "the base database has no standard cell"
}
if {$touched > $limit} {
  lappend faults "$touched cells touched, over the budget of $limit"
}

# frozen items
set base_flops [dict get $base flops]
set eco_flops {}
foreach flop [dict get $eco flops] {
  if {$flop ni $new_flops} {
    lappend eco_flops $flop
  }
}
foreach flop $new_flops {
  if {$flop ni [dict get $eco flops]} {
    lappend faults "new flop $flop is not in the revision"
  }
  set eco_sinks [dict get $eco sinks]
  dict unset eco_sinks $flop/CLK
  dict set eco sinks $eco_sinks
}
if {[info exists ::env(ECO_NO_MOVES)] && $::env(ECO_NO_MOVES) && $moved > 0} {
  lappend faults "$moved start cells moved"
}
if {$base_flops ne $eco_flops} {
  set lost 0
  foreach flop $base_flops {
    if {$flop ni $eco_flops} {
      incr lost
    }
  }
  lappend faults "flops differ: [llength $base_flops] in the base, [llength $eco_flops] in the ECO, $lost of the base's missing"
}
foreach {item label} {tree "clock tree cells" sinks "clock sinks" ports "ports"} {
  set before [dict get $base $item]
  set after [dict get $eco $item]
  set changed 0
  dict for {name fields} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $fields} {
      incr changed
    }
  }
  dict for {name fields} $after {
    if {![dict exists $before $name]} {
      incr changed
    }
  }
  if {$changed} {
    lappend faults "$changed $label differ"
  }
}
if {[dict get $base outline] ne [dict get $eco outline]} {
  lappend faults "die and core were [dict get $base outline], are [dict get $eco outline]"
}
if {![dict size [dict get $base tree]] || ![dict size [dict get $base sinks]]} {
  lappend faults "no clock tree found from port clk in the base"
}

set summary [format "%d of %d cells touched (%d added, %d removed, %d resized of which %d Vt swaps, %d moved),\
  budget %d; %d flops, %d clock tree cells, %d clock sinks, %d ports" $touched $denominator $added $removed \
  $resized $vt_swapped $moved $limit [llength $base_flops] [dict size [dict get $base tree]] \
  [dict size [dict get $base sinks]] [dict size [dict get $base ports]]]
if {[info exists ::env(ECO_ESTIMATE)]} {
  set handle [open $::env(ECO_ESTIMATE)]
  if {![regexp {estimate\s+(\d+)} [read $handle] -> estimate]} {
    lappend faults "$::env(ECO_ESTIMATE) holds no estimate"
    set estimate unknown
  }
  close $handle
  append summary "; $estimate estimated before the change"
  if {[llength $new_flops]} {
    append summary ", [llength $new_flops] flops added"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "check-eco-budget: FAIL, $summary"
  exit 1
}
puts "check-eco-budget: PASS, $summary; flops, clock tree, ports, pins, die and core unchanged"
