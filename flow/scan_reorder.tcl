# Scan chain order by leaf clock net, once the clock tree is built
#
# The chains are stitched after global placement by location alone (flow/global_place.tcl), so a
# hop from one flop's QN to the next flop's SI often joins two leaves of the tree, and the skew
# between them puts the hop under its hold time: run r09's clock-tree database had 3,415 such hops
# out of 7,440 with 1,581 hold buffers on them, and none on the 4,025 hops within one leaf. Each
# chain keeps its flops and its length; only their order changes. The flops of one leaf net follow
# each other in their order from the stitching, and the leaves follow each other by the mean
# position of their flops in it, so the chain still runs through its band from west to east.
#
# Each chain is walked back from scan_out, through any buffer between a QN and the next SI. SI pins
# are then joined to the QN net of the flop before them in the new order (the first to the net at
# the old first flop's SI), and the pin that scan_out's path starts from is joined to the last
# flop's QN net. Buffers left driving nothing are removed.

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set summary {}
  set total_before 0
  set total_after 0
  set chain 0
  while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
    # walk back from scan_out: the tail sink is the pin that the last flop's QN net feeds
    set tail $port
    set net [$port getNet]
    set flops {}
    while 1 {
      set driver [scan_net_driver $net]
      while {$driver ne "NULL" && [[$driver getMTerm] getName] ne "QN"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
          utl::error FLW 160 "chain $chain: [$inst getName] lies on the chain and is neither a flop nor a buffer"
        }
        if {![llength $flops]} {
          set tail $input
        }
        set net [$input getNet]
        set driver [scan_net_driver $net]
      }
      if {$driver eq "NULL"} {
        break
      }
      set flop [$driver getInst]
      if {![llength $flops] && $tail eq $port && [$port getNet] ne [$driver getNet]} {
        utl::error FLW 161 "chain $chain: scan_out is not reached from the last flop's QN net"
      }
      if {[llength $flops] > 100000} {
        utl::error FLW 162 "chain $chain does not end"
      }
      set flops [linsert $flops 0 $flop]
      set net [[$flop findITerm SI] getNet]
    }
    if {![llength $flops]} {
      utl::error FLW 163 "chain $chain has no flops"
    }
    # the net at the first flop's SI, which scan_in reaches through its port buffer
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # leaves in order of the mean position of their flops, flops of a leaf in their old order
    set positions {}
    set index 0
    foreach flop $flops {
      dict lappend positions [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      incr index
    }
    set leaves {}
    dict for {leaf members} $positions {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend leaves [list $leaf [expr {double($sum) / [llength $members]}]]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $leaves] {
      foreach member [dict get $positions [lindex $entry 0]] {
        lappend ordered [lindex $member 1]
      }
    }

    # no spare flop at the end, as at the stitching
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match spare_* [[lindex $ordered $index] getName]]} {
        break
      }
    }
    if {$index >= 0} {
      set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }

    # hops between leaves before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[[[[lindex $flops $i] findITerm CLK] getNet] getName] ne [[[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
        incr before
      }
      if {[[[[lindex $ordered $i] findITerm CLK] getNet] getName] ne [[[[lindex $ordered [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
        incr after
      }
    }

    # stitch again
    set previous $head
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }
    $tail disconnect
    $tail connect $previous
    utl::info FLW 164 [format "scan chain %d: %d flops on %d leaf nets, %d hops between leaves before, %d after" \
      $chain [llength $flops] [dict size $positions] $before $after]
    incr total_before $before
    incr total_after $after
    incr chain
  }

  # buffers that the new order left without loads; spare buffers have none and are kept
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] ||
          [$inst isDoNotTouch]} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  utl::info FLW 165 "scan chains: $total_before hops between leaves before, $total_after after;\
    $removed buffers left without loads removed"
}
