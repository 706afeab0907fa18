# Deliberate test fault: every second LVT cell of the final database becomes its SLVT twin,
# which takes the SLVT share from about 13% to about 52%. Spare gates and ties are dont_touch and
# keep their masters.
#   openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl

set database build/final/bolgatanga.odb
read_db $database
set db [ord::get_db]

set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem] || [$master getType] ne "CORE" ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped of $seen LVT cells swapped to SLVT"
write_db $database
