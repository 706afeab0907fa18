# Deliberate test fault: the clock leaf buffer with the most register sinks in the final
# database becomes the weakest buffer of the library, which makes its registers late at SS.
#   openroad -no_init -no_splash -exit tests/faults/weak_clock_leaf.tcl

set database build/final/bolgatanga.odb
read_db $database
set block [ord::get_db_block]

# largest leaf
set leaf NULL
set most 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set leaf $inst
    set most $sinks
  }
}
if {$leaf eq "NULL"} {
  error "no clock leaf buffer in $database"
}

# The narrower cell no longer meets its routed wires, which the clock check does not look at.
set weak HB1xp67_ASAP7_75t_R
puts "[$leaf getName]: [[$leaf getMaster] getName] becomes $weak, $most register sinks"
$leaf swapMaster [[ord::get_db] findMaster $weak]
write_db $database
