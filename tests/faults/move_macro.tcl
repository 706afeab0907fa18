# Deliberate test fault: moves the first macro by 0.27 um, to show that
# scripts/check_frozen_macros.tcl fails on a moved macro.
#   FAULT_IN=build/final/bolgatanga.odb FAULT_OUT=build/faults/moved.odb \
#     openroad -no_init -no_splash -exit tests/faults/move_macro.tcl
read_db $::env(FAULT_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {$x + 270}] $y
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
    break
  }
}
file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
