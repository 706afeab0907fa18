# Scan hops of a clock-tree database of bolgatanga by leaf clock net
#
#   SL_DB=build/cts/bolgatanga.odb SL_OUT=build/scan_leaves.txt openroad -no_init -no_splash -exit \
#     scripts/scan_leaves.tcl
#
# Walks each chain from scan_out back to scan_in, through the buffers between a QN and the next
# SI, and counts the hops whose two flops share the net at their CLK pins (one leaf buffer or clock
# gate), the hops that do not, and the buffers on the hops of each kind. It also gives the fewest
# hops between leaves that an order within each chain could have: the number of leaf nets in the
# chain less one.

set out $::env(SL_OUT)
read_db $::env(SL_DB)
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set handle [open $out.new w]
set totals {same 0 apart 0 same_buffers 0 apart_buffers 0 fewest_apart 0 flops 0}
foreach port [lsort [$block getBTerms]] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  set hops {}
  set leaves {}
  set flops 0
  set next_leaf ""
  while 1 {
    # back through buffers to a flop's QN or to the scan_in port
    set buffers 0
    set driver [net_driver $net]
    while {$driver ne "NULL" && [[$driver getMTerm] getName] ne "QN"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        utl::error FLW 150 "chain $chain: [$inst getName] on the chain is neither a flop nor a buffer"
      }
      incr buffers
      set net [$input getNet]
      set driver [net_driver $net]
    }
    if {$driver eq "NULL"} {
      break
    }
    set flop [$driver getInst]
    incr flops
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict set leaves $leaf 1
    if {$next_leaf ne ""} {
      set kind [expr {$leaf eq $next_leaf ? "same" : "apart"}]
      dict incr totals $kind
      dict incr totals ${kind}_buffers $buffers
    }
    set next_leaf $leaf
    set net [[$flop findITerm SI] getNet]
    if {$flops > 100000} {
      utl::error FLW 151 "chain $chain does not end"
    }
  }
  dict incr totals flops $flops
  dict incr totals fewest_apart [expr {[dict size $leaves] - 1}]
  puts $handle [format "chain %s: %d flops, %d leaf nets" $chain $flops [dict size $leaves]]
}
puts $handle [format "hops on one leaf: %d (%d buffers); hops between leaves: %d (%d buffers)" \
  [dict get $totals same] [dict get $totals same_buffers] [dict get $totals apart] [dict get $totals apart_buffers]]
puts $handle [format "fewest hops between leaves an order within each chain could have: %d" \
  [dict get $totals fewest_apart]]
close $handle
file rename -force $out.new $out
puts [exec cat $out]
