# Post-route hold repair of bolgatanga on extracted parasitics, by threshold swaps only

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/platform.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out_dir $::env(POSTROUTE_DIR)
file mkdir $out_dir

# design
source $flow_dir/corners.tcl
load_design $::env(ROUTE_DB) 1
set block [ord::get_db_block]

# parasitics
# extract_parasitics alone leaves the timer without wire parasitics, so the result is written out
# and read back. The kit has one extraction rule set, so the same SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner slow $out_dir/routed.spef
read_spef -corner fast $out_dir/routed.spef
# The port delays take as reference the register clock pin nearest the mean clock arrival, chosen
# when the SDC is read, so the SDC is read again now that the wires are known, and the SPEF once
# more after it, as a load set by the SDC reaches the timer only then. Read only before the SPEF,
# this session read hold on the input-port paths at FF up to 15.6 ps above sign-off on run r05's
# database; read again, within 0.3 ps (scripts/correlate_timing.py).
read_sdc $flow_dir/bolgatanga.sdc
read_spef -corner slow $out_dir/routed.spef
read_spef -corner fast $out_dir/routed.spef
report_clock_tree $out_dir/routed.clock.rpt
report_slacks $out_dir/routed.slack.rpt

# hold repair
# Global-route parasitics left a few hold misses of a few picoseconds, mostly at the memory inputs
# (50 ps hold time) and on scan paths. Buffers would need an incremental detailed route, which
# stopped on a connectivity error here, so cells on the short paths are swapped to the slower RVT
# flavor instead. The flavors share their layout but for the implant layers, so no wire moves.
# Sign-off is to keep at least 5.7 ps of hold at FF, and this session has read FF hold about 2 ps
# away from sign-off, so both passes take the paths within 8 ps. The first keeps at least 45 ps of
# setup slack at 980 ps through every swapped cell: the 940 ps revision needs 40. r05 swapped 586
# cells, mostly flops, with a floor of 20 ps and lost 39 ps of setup. The second pass takes the
# paths still within 8 ps down to a floor of 20 ps. What is left goes to the hold ECO stage
# (flow/hold_eco.sh).
set swapped {}
foreach {hold_margin setup_floor} {8.0 45.0 8.0 20.0} {
  for {set round 1} {$round <= 4} {incr round} {
    # Hold paths are found with scan_en released, and setup slack is read in the functional mode.
    # The paths are read in full before any swap, since a swap invalidates them.
    unset_case_analysis [get_ports scan_en]
    set drivers {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
        -endpoint_path_count 1] {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
          lappend names [get_full_name $pin]
        }
      }
      lappend drivers $names
    }
    set_case_analysis 0 [get_ports scan_en]

    set count 0
    foreach names $drivers {
      foreach name $names {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] ||
            ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor]} {
          continue
        }
        set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$slower eq "NULL" || [dict exists $swapped [$inst getName]]} {
          continue
        }
        if {[get_property $pin slack_max] < $setup_floor} {
          continue
        }
        # A flop's clock-to-output grows by up to 30 ps at SS, so the swap stands only if the
        # setup slack through the cell stays above the floor afterwards.
        $inst swapMaster $slower
        if {[get_property [get_pins $name] slack_max] < $setup_floor} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        dict set swapped [$inst getName] $master
        incr count
        break
      }
    }
    utl::info FLW 92 "setup floor $setup_floor ps, round $round: [llength $drivers] paths within\
      $hold_margin ps, $count cells swapped to RVT"
    if {!$count} {
      break
    }
  }
}
utl::info FLW 93 "[dict size $swapped] cells swapped in all"

set handle [open $out_dir/swapped.txt w]
dict for {name master} $swapped {
  puts $handle [list $name [[[$block findInst $name] getMaster] getName]]
}
close $handle

# timing after repair
report_clock_tree $out_dir/repaired.clock.rpt
report_slacks $out_dir/repaired.slack.rpt
unset_case_analysis [get_ports scan_en]
report_slacks $out_dir/repaired_scan.slack.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out_dir/hold_paths.rpt
