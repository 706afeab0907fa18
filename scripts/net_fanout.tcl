# Fan-out of a register's output net, through its buffers and inverters, by unit
#   FANOUT_DB=build/final/bolgatanga.odb FANOUT_FROM=u_parser.in_first FANOUT_TO=u_sequencer.size_error \
#     openroad -no_init -no_splash -exit scripts/net_fanout.tcl

set database $::env(FANOUT_DB)
set from $::env(FANOUT_FROM)
set to $::env(FANOUT_TO)

read_db $database
set block [ord::get_db_block]

# the register: SDFH has QN only, so its net carries the inverted bit
set flops {}
foreach inst [$block getInsts] {
  if {[string match "$from\$*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  utl::error FLW 400 "$from matches [llength $flops] flops in $database"
}
set flop [lindex $flops 0]
set net [[$flop findITerm QN] getNet]
if {$net eq "NULL"} {
  utl::error FLW 401 "[$flop getName]/QN drives no net"
}

proc unit_of {name} {
  regexp {^([^.]+)} $name -> unit
  return $unit
}

# buffers and inverters are followed, any other cell is a load
set direct [expr {[llength [$net getITerms]] - 1}]
set buffers 0
set leaves {}
set pending [list $net]
while {[llength $pending]} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      incr buffers
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      continue
    }
    dict incr leaves [unit_of [$inst getName]]
  }
}
set total 0
dict for {unit count} $leaves {
  incr total $count
}

puts "register [$flop getName] ([[$flop getMaster] getName]), net [$net getName]"
puts "  direct loads $direct, buffers and inverters $buffers, loads through them $total"
foreach unit [lsort [dict keys $leaves]] {
  puts [format "    %-14s %5d" $unit [dict get $leaves $unit]]
}

# whether the named register's D input lies in the combinational fan-out cone
proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
set seen [dict create [$net getName] 1]
set pending [list $net]
set reached {}
while {[llength $pending]} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      if {[string match "$to\[\[\$\]*" [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend reached [$inst getName]/D
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
        dict set seen [[$output getNet] getName] 1
        lappend pending [$output getNet]
      }
    }
  }
}
if {[llength $reached]} {
  puts "  $to/D is in the fan-out cone: [join [lsort -unique $reached] {, }]"
} else {
  puts "  $to/D is not in the fan-out cone"
}
