# Deliberate test fault: removes spare gate spare_g00_nand2_0, to show that
# scripts/check_spares.tcl fails on a missing spare.
#   FAULT_IN=build/place/bolgatanga.odb FAULT_OUT=build/faults/no_spare.odb \
#     openroad -no_init -no_splash -exit tests/faults/remove_spare.tcl
read_db $::env(FAULT_IN)
set name spare_g00_nand2_0
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  puts "remove_spare: $name is not in $::env(FAULT_IN)"
  exit 1
}
# odb refuses to destroy a dont_touch cell or to take it off a dont_touch net, so both are
# released for the removal and the tie nets get their dont_touch back.
set nets {}
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
    lappend nets [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
  }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
foreach net $nets {
  $net setDoNotTouch 1
}
puts "removed $name"
file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
