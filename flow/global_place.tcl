# Global placement of bolgatanga with scan chains and port buffers

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(PLACE_DIR)
file mkdir $out_dir

# design
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
read_sdc $flow_dir/bolgatanga.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density

# spare groups and their flops, which join the chains below (flow/spares.tcl)
source $flow_dir/spares.tcl
spare_flops

# scan chains
# Flops are split into eight bands of equal count by height, one chain each, and each band is
# walked west to east in 5 um columns, up and down in turn. SI joins the QN net of the flop before it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set chains 8
set column_width [expr {5 * $dbu}]
set band_size [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  set ordered {}
  foreach flop $band {
    set column [expr {[lindex $flop 1] / $column_width}]
    set height [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend ordered [list [lindex $flop 0] $column $height]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

  # The last flop drives the long net to scan_out, which repair would size up, so a spare flop
  # never ends a chain: the last functional flop is moved to the end.
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match spare_* [[lindex $ordered $index 0] getName]]} {
      break
    }
  }
  if {$index >= 0} {
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $previous
  utl::info FLW 20 "scan chain $chain: [llength $ordered] flops"
}

# The RTL tied scan_out low until the chains exist, and those ties now drive nothing.
eliminate_dead_logic

# port buffers
# buffer_ports skips an input held constant, so scan_en is released while the buffers go in.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
# Scan shift is off in the functional mode, which the flow times.
set_case_analysis 0 [get_ports scan_en]

# Tie cells get one copy per load, placed next to it.
foreach tie [list $tie_low $tie_high] {
  set lib_cell [get_lib_cells */[lindex $tie 0]]
  repair_tie_fanout -separation 2.0 [get_name [get_property $lib_cell library]]/[lindex $tie 0]/[lindex $tie 1]
}

# spare gates and the ties of every spare data input, once the tie repair is done
spare_gates $out_dir/spares.txt

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
write_db $out_dir/global.odb
