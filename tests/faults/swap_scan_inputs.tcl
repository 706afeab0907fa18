# Deliberate test fault: swaps the SI nets of the first flops of chains 0 and 1 in the final
# database and netlist, so that each chain ends at the other's scan_out.
#   openroad -no_init -no_splash -exit tests/faults/swap_scan_inputs.tcl

set database build/final/bolgatanga.odb
set netlist build/final/bolgatanga.v
read_db $database
set block [ord::get_db_block]

# The scan inputs reach their first flop through hold buffers.
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB\d)} $master]} {
      return [first_scan_input [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan flop after net [$net getName]"
}

proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set first [first_scan_input [[$block findBTerm "scan_in\[0\]"] getNet]]
set second [first_scan_input [[$block findBTerm "scan_in\[1\]"] getNet]]
set first_net [$first getNet]
set second_net [$second getNet]

# database
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $database

# netlist
set handle [open $netlist r]
set text [read $handle]
close $handle
foreach {iterm net} [list $first $second_net $second $first_net] {
  set inst [verilog_name [[$iterm getInst] getName]]
  set start [string first " $inst (" $text]
  if {$start < 0} {
    error "[[$iterm getInst] getName] not found in $netlist"
  }
  set end [string first ";" $text $start]
  set cell [string range $text $start $end]
  regexp -indices {\.SI\([^)]*\)} $cell pin
  set cell [string replace $cell {*}$pin ".SI([verilog_name [$net getName]])"]
  set text [string replace $text $start $end $cell]
}
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle

puts "swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
