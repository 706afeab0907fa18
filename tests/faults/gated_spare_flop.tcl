# Deliberate test fault: the first spare flop is clocked from the output of the upsampler's frame
# gate instead of its ungated leaf.
#   openroad -no_init -no_splash -exit tests/faults/gated_spare_flop.tcl

set database build/final/bolgatanga.odb
read_db $database
set block [ord::get_db_block]

set handle [open build/checks/spare_flops.txt]
set flop_name [lindex [split [string trim [read $handle]] \n] 0]
close $handle
set flop [$block findInst $flop_name]
set gate [$block findInst u_upsampler.u_frame_gate.u_icg]
if {$flop eq "NULL" || $gate eq "NULL"} {
  puts "fault: flop $flop_name or the upsampler's frame gate is missing"
  exit 1
}
set gated_net [[$gate findITerm GCLK] getNet]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $gated_net
write_db $database
puts "fault: $flop_name clocked from [$gated_net getName]"
