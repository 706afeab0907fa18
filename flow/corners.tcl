# Two-corner setup and clock reports shared by the stages after placement

# corners
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
}
# The macros have only a typical view, which serves both corners under the SDC's derate.
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Reads the database and the SDC with clocks ideal or propagated, then sets wire RC.
# The platform's clock wire RC is 51 ohm/um, while the tree is routed on M5 at 19.
proc load_design {db_file tree_built} {
  global flow_dir platform_dir dont_use_cells
  read_db $db_file
  set ::clock_tree_built $tree_built
  read_sdc $flow_dir/bolgatanga.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# Hold cells
# The kit's hold cells (HB1xp67 to HB4xp67) fall under the platform's *xp* don't-use pattern, so
# synthesis and setup repair never see them. Hold repair alone may use them (with_hold_cells): at
# FF with a light load HB4xp67 gives about 35 ps against about 12 ps for BUFx2, at 1.4 times its
# area (0.102 against 0.073 um2), so one cell does the work of about three. Release 1.1 met the
# memory inputs' 50 ps hold time with about 3.7 BUFx2 cells a pin. The repair picks one cell for a
# run, by delay per area among the least leaky flavour, which is HB4xp67_ASAP7_75t_R here. At SS it
# costs about twice its FF delay, which the setup floor of hold repair covers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Runs BODY with the hold cells allowed, and makes them don't-use again afterwards, also on error.
proc with_hold_cells {body} {
  global hold_cells dont_use_cells
  unset_dont_use [get_lib_cells $hold_cells]
  set code [catch {uplevel 1 $body} result options]
  set_dont_use $dont_use_cells
  return -options $options $result
}

# Register and memory clock pins with their latency at each corner, clock gates left out.
proc clock_sink_latencies {} {
  set found [::clock_arrival::latencies {}]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict get $found clk]
}

# Registers that an input port reaches or that drive an output port, in func mode.
proc port_registers {} {
  set names {}
  set inputs [get_ports -quiet {s_axis_* rst_n scan_in*}]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      dict set names [get_name [$pin instance]] 1
    }
  }
  return [dict keys $names]
}

proc report_clock_tree {file_name} {
  set latencies [clock_sink_latencies]
  set port_set {}
  foreach name [port_registers] {
    dict set port_set $name 1
  }
  set handle [open $file_name w]
  puts $handle [format "%-6s %6s %8s %8s %8s %8s %8s %10s" corner sinks min_ps max_ps mean_ps skew_ps \
    macro_ps port_off_ps]
  foreach corner {slow fast} {
    set times {}
    set macro_times {}
    set port_times {}
    dict for {pin corners} $latencies {
      if {![dict exists $corners $corner]} {
        continue
      }
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend times $time
      set inst [$pin instance]
      if {[[sta::sta_to_db_inst $inst] isBlock]} {
        lappend macro_times $time
      }
      if {[dict exists $port_set [get_name $inst]]} {
        lappend port_times $time
      }
    }
    if {![llength $times]} {
      puts $handle "$corner: no propagated clock"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_offset 0.0
    foreach time $port_times {
      set port_offset [expr {max($port_offset, abs($time - $mean))}]
    }
    set macro_span [expr {[llength $macro_times] ? \
      [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "-"}]
    puts $handle [format "%-6s %6d %8.1f %8.1f %8.1f %8.1f %8s %10.1f" $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $macro_span $port_offset]
  }
  puts $handle "port registers: [dict size $port_set]"
  close $handle
  puts [exec cat $file_name]
}

proc report_slacks {file_name} {
  set handle [open $file_name w]
  foreach corner {slow fast} {
    puts $handle [format "%-5s setup WNS %7.1f  TNS %9.1f   hold WNS %7.1f  TNS %9.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $handle
  puts [exec cat $file_name]
}
