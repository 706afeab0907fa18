# Bolgatanga-LLE constraints for modes func and shift (ps, fF)

if {[info exists ::env(BOLGATANGA_MODE)]} {
  set mode $::env(BOLGATANGA_MODE)
} else {
  set mode func
}

source /opt/signoff/sdc.tcl

# clk
switch $mode {
  func {
    # 980 ps for the base revision; the timing ECO and its outlook set BOLGATANGA_PERIOD to 940.
    if {[info exists ::env(BOLGATANGA_PERIOD)]} {
      set period $::env(BOLGATANGA_PERIOD)
    } else {
      set period 980.0
    }
  }
  shift {
    set period 10000.0
  }
  default {
    error "unknown mode '$mode', expected func or shift"
  }
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode
if {$mode eq "func"} {
  # Scan shift is off in the functional mode, which holds every scan mux and clock gate test enable low.
  set_case_analysis 0 [get_ports scan_en]
}
# Mode shift leaves scan_en free, an ordinary input with the shift budget. With the test enable held
# at 1 the platform's clock gate views pass no clock edge in OpenSTA, and the registers behind the
# gates would have no setup or hold check. Free, it times both the D and the SI paths of every flop
# at 10 ns, and its own net to every SE pin.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which the neighbouring stages match.
set outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set stream_ready [get_ports s_axis_tready]
set blend_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$mode eq "func"} {
  # input stream from the DMA reader
  set_input_delay {*}$outside -max [expr {0.45 * $period}] $stream_inputs
  set_input_delay {*}$outside -min 0.0 $stream_inputs
  set_output_delay {*}$outside -max [expr {0.45 * $period}] $stream_ready
  set_output_delay {*}$outside -min 0.0 $stream_ready

  # output stream to the blend stage
  set_output_delay {*}$outside -max [expr {0.40 * $period}] $blend_outputs
  set_output_delay {*}$outside -min 0.0 $blend_outputs

  # reset and scan
  set_input_delay {*}$outside -max [expr {0.45 * $period}] $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs
  set_output_delay {*}$outside -max [expr {0.40 * $period}] $test_outputs
  set_output_delay {*}$outside -min 0.0 $test_outputs
} else {
  set_input_delay {*}$outside -max [expr {0.40 * $period}] [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
}
