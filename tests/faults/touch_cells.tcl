# Deliberate test fault: swaps 3,100 LVT cells to their RVT twins, more than the ECO budget of
# 4%, to show that scripts/check_eco_budget.tcl fails on an ECO that touches too many cells.
#   FAULT_IN=build/eco940/final/bolgatanga.odb FAULT_OUT=build/eco940/final/bolgatanga.odb \
#     openroad -no_init -no_splash -exit tests/faults/touch_cells.tcl
read_db $::env(FAULT_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI)[A-Za-z0-9_]*)_ASAP7_75t_L$} $name -> function] ||
      [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster ${function}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
  if {$swapped == 3100} {
    break
  }
}
puts "swapped $swapped cells to RVT"
write_db $::env(FAULT_OUT)
