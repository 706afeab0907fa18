# Deliberate test fault: the floorplan database gets a die and core 10.8 um (200 sites) wider,
# which gives about 51.5% utilization and a height:width of 1.13.
#   openroad -no_init -no_splash -exit tests/faults/wide_outline.tcl

set database build/floorplan/bolgatanga.odb
read_db $database
set block [ord::get_db_block]
set widening [expr {round(10.8 * [$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::Rect {} [$die xMin] [$die yMin] [expr {[$die xMax] + $widening}] [$die yMax]]
$block setCoreArea [odb::Rect {} [$core xMin] [$core yMin] [expr {[$core xMax] + $widening}] [$core yMax]]
puts "die [[$block getDieArea] dx] x [[$block getDieArea] dy], core [[$block getCoreArea] dx] x [[$block getCoreArea] dy] (database units)"
write_db $database
