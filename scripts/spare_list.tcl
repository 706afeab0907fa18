# Spare cells of a final database, for the hand-off package
#   SPARES_DB=build/final/bolgatanga.odb SPARES_OUT=spares.txt \
#     openroad -no_init -no_splash -exit scripts/spare_list.tcl

foreach name {SPARES_DB SPARES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare-list: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(SPARES_DB)
if {![file readable $database]} {
  puts "spare-list: FAIL, $database does not exist or cannot be read"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "spare-list: FAIL, $database cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares and ties, by group and then in the order of the group's cells
set order {nand2 nor2 inv xor2 aoi22 oai22 buf flop tie}
set cells {}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind number] || $kind ni $order} {
    lappend faults "$name is not a spare or tie name"
    continue
  }
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  lappend cells [list [scan $group %d] [lsearch $order $kind] [scan $number %d] $inst $kind]
}
if {![llength $cells]} {
  lappend faults "no spare cell in $database"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "spare-list: FAIL, [llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}], no list written"
  exit 1
}
set cells [lsort -integer -index 2 $cells]
set cells [lsort -integer -index 1 $cells]
set cells [lsort -integer -index 0 $cells]

# The tie net is given for ties only, since a fix that takes a spare input off its tie must know
# which other inputs share it.
file mkdir [file dirname $::env(SPARES_OUT)]
set handle [open $::env(SPARES_OUT) w]
puts $handle "# spare cells of $database, written by scripts/spare_list.tcl:\
  name master group x y (legalized origin, um) orient role \[tie net\]"
set spares 0
set ties 0
foreach cell $cells {
  lassign $cell group - - inst kind
  lassign [$inst getOrigin] x y
  set line [format "%s %s %d %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  if {$kind eq "tie"} {
    set output [$inst findITerm L]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    append line " tie [expr {$net eq "NULL" ? "none" : [$net getName]}]"
    incr ties
  } else {
    append line " spare"
    incr spares
  }
  puts $handle $line
}
close $handle
puts "spare-list: $spares spares and $ties ties written to $::env(SPARES_OUT)"
