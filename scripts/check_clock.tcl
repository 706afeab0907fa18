# Clock insertion delay, skew and port-register offsets of a database with a built tree
#   CLOCK_DB=build/cts/bolgatanga.odb [CLOCK_SPEF=file.spef] [CLOCK_NEW_SINKS=file] openroad -exit scripts/check_clock.tcl

source flow/config.tcl
source flow/platform.tcl

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 40.0
set corners {SS TT FF}

if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
  set database $::env(CLOCK_DB)
} elseif {[file exists build/final/bolgatanga.odb]} {
  set database build/final/bolgatanga.odb
} else {
  set database build/cts/bolgatanga.odb
}

# Flops that a functional ECO adds (CLOCK_NEW_SINKS, one instance name a line) must hang on the
# ungated clk branch: no clock gate may drive any net between the port and their clock pin.
proc check_new_sinks {database file_name} {
  set handle [open $file_name]
  set names [split [string trim [read $handle]] \n]
  close $handle
  read_db $database
  set block [ord::get_db_block]
  set faults 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "clock new sinks: FAIL, $name is not in the database"
      incr faults
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set leaf [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set path {}
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        lappend path [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        lappend path undriven
        break
      }
      set cell [$driver getInst]
      lappend path [$cell getName]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        lappend path gate
        break
      }
      set net "NULL"
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set net [$iterm getNet]
        }
      }
    }
    if {[lindex $path end] ne "clk"} {
      puts "clock new sinks: FAIL, $name on $leaf does not reach port clk without a clock gate ([join $path { <- }])"
      incr faults
    } else {
      puts "clock new sinks: $name on $leaf, [expr {[llength $path] - 1}] buffers to clk, no clock gate"
    }
  }
  return $faults
}

if {![info exists ::env(CLOCK_CORNER)] && [info exists ::env(CLOCK_NEW_SINKS)] && $::env(CLOCK_NEW_SINKS) ne ""} {
  if {![file exists $::env(CLOCK_NEW_SINKS)]} {
    puts "check-clock: FAIL, $::env(CLOCK_NEW_SINKS) does not exist"
    exit 1
  }
  set new_sink_faults [check_new_sinks $database $::env(CLOCK_NEW_SINKS)]
} else {
  set new_sink_faults 0
}

# Each corner runs in a session of its own, because OpenSTA mixes the corners'
# latencies when several are loaded in one.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  if {$new_sink_faults} {
    lappend failed "new sinks"
  }
  foreach corner $corners {
    set status [catch {exec env CLOCK_CORNER=$corner CLOCK_DB=$database [info nameofexecutable] \
      -no_init -no_splash -exit [info script] 2>@1} output]
    set reported 0
    foreach line [split $output \n] {
      if {[string match "clock *" $line]} {
        puts $line
        incr reported
      }
    }
    if {!$reported} {
      puts "clock $corner: FAIL, the session stopped:"
      puts [join [lrange [split [string trim $output] \n] end-4 end] \n]
    }
    if {$status || ![regexp -line {^clock [A-Z]+: PASS} $output]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "check-clock: FAIL at [join $failed {, }] ($database)"
    exit 1
  }
  puts "check-clock: PASS at [join $corners {, }] ($database)"
  exit 0
}

set corner $::env(CLOCK_CORNER)

# A database whose clock nets carry detailed wires is extracted; one before routing is estimated.
proc routed_database {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
proc give_up {message} {
  puts "clock $::corner: FAIL, $message"
  exit 1
}
if {![file exists $database]} {
  give_up "$database does not exist"
}

# design
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc flow/bolgatanga.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF"
} elseif {[routed_database]} {
  # extract_parasitics alone leaves the timer without wire parasitics, so they go through a SPEF
  set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    check_clock_[pid].spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted RC"
} else {
  estimate_parasitics -placement
  set parasitics "placement RC"
}
# The targets are nominal delays, so the SDC's OCV derates are taken off here. Each pin then
# counts with its late arrival, which runs about 20 ps above the early one at SS.
unset_timing_derate

# clock sinks: register and memory clock pins, clock gates left out
set block [ord::get_db_block]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {![string match ICG* $master]} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  give_up "no register clock pins"
}

# A tree is present when the clk port's net, past any port buffer, reaches no sink directly.
set root [[$block findBTerm clk] getNet]
set loads [$root getITerms]
if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set direct 0
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  give_up "no clock tree: net [$root getName] from the clk port drives $direct of [llength $sinks] clock pins directly"
}

# arrivals
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    give_up "no propagated arrival at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name $pin] $arrival
}
set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set skew [expr {$latest - $earliest}]

# registers on port paths, in the functional mode
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_name [$pin instance]] 1
  }
}
set worst_offset 0.0
set worst_register none
set port_sinks 0
dict for {name arrival} $arrivals {
  if {[dict exists $port_registers [file dirname $name]]} {
    incr port_sinks
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_register $name
    }
  }
}
if {$port_sinks == 0} {
  give_up "no registers found on port paths"
}

# verdict
set misses {}
if {$latest > $insertion_limit} {
  lappend misses "insertion over $insertion_limit ps"
}
if {$skew > $skew_limit} {
  lappend misses "skew over $skew_limit ps"
}
if {$worst_offset > $offset_limit} {
  lappend misses "port register over $offset_limit ps from the mean"
}
set figures [format "%d clock pins, insertion max %.1f ps mean %.1f ps, skew %.1f ps (min %.1f), %d port registers within %.1f ps of the mean (%s), late arrivals, %s" \
  [llength $sinks] $latest $mean $skew $earliest $port_sinks $worst_offset $worst_register $parasitics]
if {[llength $misses]} {
  puts "clock $corner: FAIL, [join $misses {, }]: $figures"
  exit 1
}
puts "clock $corner: PASS, $figures"
