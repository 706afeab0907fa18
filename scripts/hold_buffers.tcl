# Hold buffers of a routed bolgatanga database: where they sit and at which corner they are needed
#
#   HB_DB=build/final/bolgatanga.odb HB_SPEF=build/eco/after.spef HB_CORNER=FF \
#     HB_OUT=build/hold_buffers/FF.tsv openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
#   HB_DB=build/cts/bolgatanga.odb HB_NAMES_ONLY=1 HB_OUT=build/hold_buffers/cts_names.txt ...
#
# A hold buffer is an instance that timing repair named hold<N> or that the hold ECO stage named
# hold_eco_<N>. With HB_NAMES_ONLY the session only lists those names, so that the buffers of the
# clock-tree stage can be told from those added later.
#
# Otherwise the session times the database at one corner, as sign-off does (SPEF read before and
# after the SDC), in mode func with scan_en released. For each hold buffer it writes:
#   buffer  NAME  MASTER  CLASS  ENDPOINTS  NEEDED
# CLASS is the kind of endpoint that the buffer's output reaches (memory, scan_si, data, port, clock
# gate, or mixed), from its fan-out. NEEDED is 1 when some endpoint whose worst hold path runs
# through the buffer would miss hold at this corner without the delay of the hold buffers on that
# path, 0 when none would, and - when the buffer lies on no endpoint's worst hold path. This is an
# estimate: taking the buffers out would also change loads and wires, which it does not model.

set script_dir [file dirname [info script]]
set flow_dir [file normalize $script_dir/../flow]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
set_thread_count $thread_count

proc is_hold_buffer {name} {
  return [expr {[regexp {^hold[0-9]+$} $name] || [regexp {^hold_eco_[0-9]+} $name]}]
}

set out $::env(HB_OUT)
file mkdir [file dirname $out]

if {[info exists ::env(HB_NAMES_ONLY)] && $::env(HB_NAMES_ONLY)} {
  read_db $::env(HB_DB)
  set handle [open $out.new w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
  file rename -force $out.new $out
  exit
}

set corner $::env(HB_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HB_DB)
read_spef $::env(HB_SPEF)
set ::clock_tree_built 1
set ::env(BOLGATANGA_MODE) func
read_sdc $flow_dir/bolgatanga.sdc
read_spef $::env(HB_SPEF)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    dict set buffers [$inst getName] [[$inst getMaster] getName]
  }
}
if {![dict size $buffers]} {
  utl::error FLW 120 "no hold buffer in $::env(HB_DB)"
}

# endpoint class of a pin that a buffer reaches
proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  set port [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return memory
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {$port eq "SI"} {
    return scan_si
  }
  return data
}

# NEEDED: on every endpoint's worst hold path, the delay of the hold buffers along it
set needed {}
set endpoints_seen 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 1e6] {
  incr endpoints_seen
  set slack [get_property $path slack]
  set previous ""
  set buffer_delay 0.0
  set on_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set name [get_name [$pin instance]]
      if {[dict exists $buffers $name]} {
        set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
        lappend on_path $name
      }
    }
    set previous $arrival
  }
  set miss [expr {$slack - $buffer_delay < 0.0 ? 1 : 0}]
  foreach name $on_path {
    if {![dict exists $needed $name] || $miss} {
      dict set needed $name $miss
    }
  }
}

set handle [open $out.new w]
puts $handle "corner\t$corner\t$endpoints_seen"
dict for {name master} $buffers {
  set output [get_pins $name/Y]
  set classes {}
  set count 0
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    dict set classes [pin_class $pin] 1
    incr count
  }
  set class [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : \
    ([dict size $classes] ? "mixed" : "none")}]
  set need [expr {[dict exists $needed $name] ? [dict get $needed $name] : "-"}]
  puts $handle "buffer\t$name\t$master\t$class\t$count\t$need"
}
close $handle
file rename -force $out.new $out
utl::info FLW 121 "$corner: [dict size $buffers] hold buffers, $endpoints_seen endpoints timed"
