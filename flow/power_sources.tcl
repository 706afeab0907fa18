# Supply feed points under the SoC's bumps, printed as [power] sources for signoff/bolgatanga.power.toml
#
# FLOORPLAN_DB=build/floorplan/bolgatanga.odb openroad -no_init -no_splash -exit flow/power_sources.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# M9 strap centres of each rail
set straps {}
foreach name {VDD VSS} {
  dict set straps $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  dict set straps $name [lsort -real -unique [dict get $straps $name]]
}

# Bumps of each rail lie on a 50 um grid, the VSS grid shifted by 25 um in x and y, so together they
# form a 25 um checkerboard. We take the bump columns as centred between each VSS strap and the VDD
# strap east of it, which puts one strap of each rail under every 16 um pad.
set pitch 25.0
set pad_half 8.0
set columns {}
foreach vss [dict get $straps VSS] {
  foreach vdd [dict get $straps VDD] {
    if {$vdd > $vss && $vdd - $vss < $pitch} {
      lappend columns [expr {($vss + $vdd) / 2.0}]
    }
  }
}
set rows {}
set row_count [expr {int(floor(($die_height - 2 * $pad_half) / $pitch)) + 1}]
set first_row [expr {($die_height - ($row_count - 1) * $pitch) / 2.0}]
for {set row 0} {$row < $row_count} {incr row} {
  lappend rows [expr {$first_row + $row * $pitch}]
}

# Four points along the rail's strap under each pad, all inside the pad.
set offsets {-6.0 -2.0 2.0 6.0}
set points {VDD {} VSS {}}
set column_index 0
foreach x $columns {
  set row_index 0
  foreach y $rows {
    set net [expr {($column_index + $row_index) % 2 ? "VSS" : "VDD"}]
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) > $pad_half} {
        continue
      }
      foreach offset $offsets {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
    incr row_index
  }
  incr column_index
}

puts [format "# %d bump columns at x = %s um, %d rows from y = %.2f um" [llength $columns] \
  [join [lmap x $columns {format %.2f $x}] ", "] [llength $rows] $first_row]
foreach net {VDD VSS} {
  puts "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
