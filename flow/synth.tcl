# Synthesis of bolgatanga to ASAP7 (Yosys with read_slang)

yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# sources
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
} else {
  set design_json design.json
}
if {[file exists $design_json]} {
  package require json
  set handle [open $design_json]
  set design [json::json2dict [read $handle]]
  close $handle
  set top [dict get $design top]
  set sources [dict get $design files]
} else {
  set top bolgatanga
  set sources [concat rtl/bolgatanga_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/bolgatanga_pkg.sv]]
}
# trial package, such as another CURVE_ITERATIONS
if {[info exists ::env(PACKAGE_FILE)]} {
  set sources [lreplace $sources 0 0 $::env(PACKAGE_FILE)]
}

# kit cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# elaborate
read_slang --keep-hierarchy --top $top {*}$sources
hierarchy -check -top $top
yosys proc
chformal -remove

# Arrays become bit registers named array[word][bit] before the generic passes can merge their
# words into wider rows, so the netlist keeps the RTL's register names (the rtl check could not pair
# the MAC's sums and terms once merged). The upsampler's arrays are left to the generic passes: the
# rtl check of run r05 paired every register of them, and mapping them here grew the upsampler by
# 1,324 cells in a trial.
memory_collect
select -set early_arrays t:\$mem_v2 upsampler*/t:\$mem_v2 %d
memory_map @early_arrays
opt_clean

# The two kind bits of the output's tuser are always loaded with equal values. Each output register
# bit stays a flop of its own, so every port bit is driven by the register of its RTL name.
techmap output_mux*/t:\$dff
setattr -set keep 1 output_mux*/t:\$_DFF_P_

# Each unit gets its own copy of the reset register, so we split the word into bit flops and
# mark them keep before wreduce and opt_merge can fold the copies into one.
techmap reset_distribution*/t:\$dff
setattr -set keep 1 reset_distribution*/t:\$_DFF_P_

# generic synthesis, hierarchy kept until mapped
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# flops
yosys rename -wire t:\$_*DFF*
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay against the repair target
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}
# Fanout buffering is left to placement, since ABC builds buffer chains that it cannot see across units.
abc -D $clock_period -script $flow_dir/abc.script \
  {*}$liberty_args {*}$dont_use_args -constr $out_dir/abc.constr
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Name every cell before flattening, so the instance path of its unit stays in its name.
yosys rename -enumerate -pattern g% t:*
flatten
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# reports
tee -q -o $out_dir/stat.rpt stat {*}$liberty_args

proc chip_area {text} {
  if {![regexp {Chip area[^:]*:\s+([0-9.]+)} $text -> area]} {
    error "stat printed no chip area"
  }
  return $area
}

set units {u_parser u_config u_estimator u_sequencer u_maps u_upsampler u_pipeline u_output u_reset}
set other $top/t:*
foreach unit $units {
  append other " $top/c:$unit.* %d"
}
set handle [open $out_dir/units.rpt w]
puts $handle [format "%-12s %8s %8s %8s %10s" unit cells flops macros area_um2]
foreach unit [concat $units other] {
  if {$unit eq "other"} {
    set selection $other
  } else {
    set selection $top/c:$unit.*
  }
  set cells [llength [tee -q -s result.string select -list {*}$selection]]
  set flops [llength [tee -q -s result.string select -list {*}$selection %% t:DFFHQN* %i]]
  set macros [llength [tee -q -s result.string select -list {*}$selection %% t:fakeram* %i]]
  set area [chip_area [tee -q -s result.string stat {*}$liberty_args {*}$selection]]
  puts $handle [format "%-12s %8d %8d %8d %10.1f" $unit $cells $flops $macros $area]
}
set cells [llength [tee -q -s result.string select -list $top/t:*]]
set flops [llength [tee -q -s result.string select -list $top/t:DFFHQN*]]
set macros [llength [tee -q -s result.string select -list $top/t:fakeram*]]
set area [chip_area [tee -q -s result.string stat {*}$liberty_args $top/t:*]]
set macro_area [chip_area [tee -q -s result.string stat {*}$liberty_args $top/t:fakeram*]]
puts $handle [format "%-12s %8d %8d %8d %10.1f" total $cells $flops $macros $area]
puts $handle ""
puts $handle [format "standard cell area %.1f um2, macro area %.1f um2" [expr {$area - $macro_area}] $macro_area]
foreach vt {L R SL} {
  set count [llength [tee -q -s result.string select -list $top/t:*_ASAP7_75t_$vt]]
  puts $handle [format "%-4s cells %6d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / max(1, $cells - $macros)}]]
}
close $handle
