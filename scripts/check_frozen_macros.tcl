# The ECO revision keeps the base's macros where they were
#
#   FM_BASE=build/final/bolgatanga.odb FM_ECO=build/eco_rounds/final/bolgatanga.odb \
#     openroad -no_init -no_splash -exit scripts/check_frozen_macros.tcl
#
# Sign-off's [frozen] items cover logic, ports, pins, pin order, outline and the clock tree, but
# not the macros' placement, since the ECO may move standard cells. This check compares each
# macro of the two databases: the same instances, masters, origins, orientations and placement
# status, and the same die and core. It prints one PASS or FAIL line and exits with 1 on a FAIL.

proc macros_of {file_name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file_name
  set block [[$db getChip] getBlock]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getOrigin] x y
      dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [list $found $outline]
}

foreach name {FM_BASE FM_ECO} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check-frozen-macros: FAIL, $name is not set or its database does not exist"
    exit 1
  }
}
lassign [macros_of $::env(FM_BASE)] base base_outline
lassign [macros_of $::env(FM_ECO)] eco eco_outline

set faults {}
if {![dict size $base]} {
  lappend faults "the base database has no macro"
}
dict for {name fields} $base {
  if {![dict exists $eco $name]} {
    lappend faults "$name is missing"
  } elseif {[dict get $eco $name] ne $fields} {
    lappend faults "$name was [join $fields { }], is [join [dict get $eco $name] { }]"
  }
}
dict for {name fields} $eco {
  if {![dict exists $base $name]} {
    lappend faults "$name is new"
  }
}
if {$base_outline ne $eco_outline} {
  lappend faults "die and core were [join $base_outline { }], are [join $eco_outline { }]"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "check-frozen-macros: FAIL, [llength $faults] differences from the base"
  exit 1
}
puts "check-frozen-macros: PASS, [dict size $base] macros keep their master, origin, orientation and\
  status, and the die and core are unchanged"
