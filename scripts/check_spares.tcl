# Spare cells of a database against the list written at global placement
#   SPARES_DB=build/place/bolgatanga.odb SPARES_LIST=build/place/spares.txt \
#     openroad -no_init -no_splash -exit scripts/check_spares.tcl

set share_min 0.008
set share_max 0.015
set reach_limit 30.0
set tie_fanout 8
# what every group holds, by kind: master and count
set group_plan {
  nand2 {NAND2x1_ASAP7_75t_L 3}
  nor2  {NOR2x1_ASAP7_75t_L 3}
  inv   {INVx1_ASAP7_75t_L 3}
  xor2  {XOR2x2_ASAP7_75t_L 1}
  aoi22 {AOI22x1_ASAP7_75t_L 1}
  oai22 {OAI22x1_ASAP7_75t_L 1}
  buf   {BUFx2_ASAP7_75t_L 2}
  flop  {SDFHx1_ASAP7_75t_L 2}
}
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin L

set failed {}
proc verdict {item faults summary} {
  set shown 0
  foreach fault $faults {
    if {[incr shown] > 8} {
      puts "  ... [expr {[llength $faults] - 8}] more"
      break
    }
    puts "  $fault"
  }
  if {[llength $faults]} {
    set count [llength $faults]
    puts "spares $item: FAIL, $count [expr {$count == 1 ? "fault" : "faults"}]; $summary"
    lappend ::failed $item
  } else {
    puts "spares $item: PASS, $summary"
  }
}
proc give_up {message} {
  puts "check-spares: FAIL, $message"
  exit 1
}

# inputs
foreach name {SPARES_DB SPARES_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  if {![file readable $::env($name)]} {
    give_up "$::env($name) ($name) does not exist or cannot be read"
  }
}
set database $::env(SPARES_DB)
set list_file $::env(SPARES_LIST)

# The list gives name master group x y role, one cell a line, after comment lines.
set listed {}
set list_faults {}
set handle [open $list_file]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6} {
    lappend list_faults "line $number has [llength $fields] fields, not 6: $line"
    continue
  }
  lassign $fields name master group x y role
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} $name -> name_group kind -] ||
      ![string is integer -strict $group] || [scan $name_group %d] != $group ||
      ![string is double -strict $x] || ![string is double -strict $y] ||
      $role ni {spare tie} || (($kind eq "tie") != ($role eq "tie"))} {
    lappend list_faults "line $number cannot be read: $line"
    continue
  }
  if {[dict exists $listed $name]} {
    lappend list_faults "line $number lists $name a second time"
    continue
  }
  dict set listed $name [list $master $group $role $kind]
}
close $handle
if {![dict size $listed]} {
  lappend list_faults "$list_file lists no spare cell"
}
if {[llength $list_faults]} {
  verdict list $list_faults "$list_file cannot be used"
  give_up "list ($list_file)"
}

if {[catch {read_db $database} message]} {
  give_up "$database cannot be read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placed standard cells are counted as for the ECO budget: taps, fillers and decaps aside, and
# spares and ties counted among them.
proc counted {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} &&
    ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# a. count and masters
set faults {}
set spares {}
set ties {}
set groups {}
dict for {name fields} $listed {
  lassign $fields master group role kind
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is listed as $master but is not in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is [[$inst getMaster] getName], listed as $master"
  }
  if {![$inst isPlaced]} {
    lappend faults "$name is [$inst getPlacementStatus], not placed"
  }
  if {$role eq "tie"} {
    if {$master ne $tie_master} {
      lappend faults "tie $name is listed as $master, not $tie_master"
    }
    dict set ties $name [list $inst $group]
    continue
  }
  if {![dict exists $group_plan $kind] || [lindex [dict get $group_plan $kind] 0] ne $master} {
    lappend faults "$name is listed as $master, which is not a spare $kind"
  }
  dict set spares $name [list $inst $group $kind]
  dict lappend groups $group $name
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    lappend faults "[$inst getName] ([[$inst getMaster] getName]) is not in the list"
  }
}
dict for {group members} $groups {
  set kinds {}
  foreach name $members {
    dict incr kinds [lindex [dict get $spares $name] 2]
  }
  dict for {kind plan} $group_plan {
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$count != [lindex $plan 1]} {
      lappend faults "group $group holds $count spare $kind, not [lindex $plan 1]"
    }
  }
}
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [counted [$inst getMaster]]} {
    incr placed
  }
}
set share [expr {$placed ? double([dict size $spares]) / $placed : 0.0}]
if {$share < $share_min || $share > $share_max} {
  lappend faults [format "spares are %.2f%% of the placed standard cells, outside %.1f%% to %.1f%%" \
    [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
}
verdict count $faults [format "%d spares and %d ties in %d groups; spares are %d of %d placed\
  standard cells (%.2f%%, band %.1f%% to %.1f%%), the count including spares and ties but no taps or fillers" \
  [dict size $spares] [dict size $ties] [dict size $groups] [dict size $spares] $placed \
  [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]

# b. ties and unloaded outputs
set faults {}
set tied 0
dict for {name fields} $ties {
  lassign $fields inst group
  if {![$inst isDoNotTouch]} {
    lappend faults "tie $name has no dont_touch"
  }
  set output [$inst findITerm $tie_pin]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    lappend faults "tie $name drives no net"
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend faults "tie net [$net getName] has no dont_touch"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    incr loads
    set load [[$iterm getInst] getName]
    if {![dict exists $spares $load] || [lindex [dict get $spares $load] 1] != $group} {
      lappend faults "tie net [$net getName] of group $group also reaches $load/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend faults "tie net [$net getName] reaches a port"
  }
  if {$loads == 0 || $loads > $tie_fanout} {
    lappend faults "tie net [$net getName] has $loads loads, not 1 to $tie_fanout"
  }
}
dict for {name fields} $spares {
  lassign $fields inst group kind
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    lappend faults "$name has no dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop"} {
      if {$pin ne "D"} {
        continue
      }
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend faults "$name/$pin is loaded by net [$net getName]"
      }
      continue
    } elseif {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver "NULL"
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
    }
    if {$driver eq "NULL"} {
      lappend faults "$name/$pin is not driven"
      continue
    }
    set source [[$driver getInst] getName]
    if {![dict exists $ties $source] || [lindex [dict get $ties $source] 1] != $group ||
        [[$driver getMTerm] getName] ne $tie_pin} {
      lappend faults "$name/$pin is driven by $source/[[$driver getMTerm] getName], not by a tie of group $group"
      continue
    }
    incr tied
  }
}
if {!$tied} {
  lappend faults "no spare data input found"
}
verdict ties $faults "$tied spare data inputs on ties of their own group, gate outputs unloaded,\
  gates, ties and tie nets dont_touch"

# c. clock and scan enable of the spare flops
# Walks back from a pin through the cells whose masters match the pattern and returns the cells
# passed and the port reached, or the cell that stopped the walk.
proc walk_back {iterm pattern} {
  set path {}
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      return [list $path "no net"]
    }
    if {[llength [$net getBTerms]]} {
      return [list $path "port [[lindex [$net getBTerms] 0] getName]"]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $path "undriven net [$net getName]"]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $path "clock gate [$cell getName] ($master)"]
    }
    if {![regexp $pattern $master]} {
      return [list $path "[$cell getName] ($master)"]
    }
    lappend path [$cell getName]
    if {[llength $path] > 100} {
      return [list $path "a loop"]
    }
    set net "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}
set faults {}
set flops 0
set clocked 0
set enabled 0
set clock_depth 0
set enable_depth 0
dict for {name fields} $spares {
  lassign $fields inst group kind
  if {$kind ne "flop"} {
    continue
  }
  incr flops
  lassign [walk_back [$inst findITerm CLK] {^(BUF|CKBUF|INV|CKINV)}] path end
  if {$end eq "port clk"} {
    incr clocked
    set clock_depth [expr {max($clock_depth, [llength $path])}]
  } else {
    lappend faults "$name/CLK reaches $end after [llength $path] buffers and inverters, not port clk"
  }
  lassign [walk_back [$inst findITerm SE] {^(BUF|HB)}] path end
  if {$end eq "port scan_en"} {
    incr enabled
    set enable_depth [expr {max($enable_depth, [llength $path])}]
  } else {
    lappend faults "$name/SE reaches $end after [llength $path] buffers, not port scan_en"
  }
}
if {!$flops} {
  lappend faults "no spare flop found"
}
verdict clock $faults "of $flops spare flops, $clocked reach port clk through at most $clock_depth\
  buffers and inverters with no clock gate, and $enabled reach port scan_en through at most\
  $enable_depth buffers"

# d. scan chains
# Loads of a scan net: SI pins of scan flops and scan_out ports, followed through buffers, hold
# cells and inverters. A QN net also feeds functional logic and can reach other output ports, so
# those are left out.
proc scan_loads {net seen} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $seen]
        }
      }
    }
  }
  return $found
}
set faults {}
set visits {}
set lengths {}
set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$input getNet]
  set length 0
  set end "nothing"
  set from "scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set loads [scan_loads $net {}]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1 && ![llength $ports]} {
      set inst [lindex $next 0 1]
      set name [$inst getName]
      dict incr visits $name
      if {[dict get $visits $name] > 1} {
        set end "$name a second time"
        break
      }
      incr length
      set from $name
      set net [[$inst findITerm QN] getNet]
    } elseif {![llength $next] && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      set end "[llength $next] SI pins and [llength $ports] ports from net [$net getName]"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain reaches $end after $from ($length flops), not scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chain
}
if {!$chain} {
  lappend faults "no scan_in port found"
}
set on_chains 0
dict for {name fields} $spares {
  lassign $fields inst group kind
  if {$kind ne "flop"} {
    continue
  }
  set count [expr {[dict exists $visits $name] ? [dict get $visits $name] : 0}]
  if {$count == 1} {
    incr on_chains
  } else {
    lappend faults "spare flop $name is visited $count times on the chains"
  }
}
if {!$flops} {
  lappend faults "no spare flop found"
}
verdict chains $faults "$chain chains of [join $lengths {, }] flops ([tcl::mathop::+ 0 {*}$lengths] in\
  all), $on_chains of $flops spare flops each on one chain"

# e. distance from every register and logic cell to its nearest group
set faults {}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set sites {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $members {
    lassign [centre [lindex [dict get $spares $name] 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend sites [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set distances {}
set worst -1.0
set worst_cell none
set worst_group none
if {[llength $sites]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || ![counted $master] || [string match TIE* [$master getName]] ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set nearest {}
    foreach site $sites {
      set d [expr {abs($x - [lindex $site 1]) + abs($y - [lindex $site 2])}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
        set group [lindex $site 0]
      }
    }
    set nearest [expr {$nearest / $dbu}]
    lappend distances $nearest
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
      set worst_group $group
    }
  }
}
if {![llength $sites] || ![llength $distances]} {
  lappend faults "[llength $sites] groups and [llength $distances] register and logic cells found"
  set percentiles {- - -}
} else {
  set sorted [lsort -real $distances]
  set percentiles {}
  foreach p {50 90 99} {
    set rank [expr {max(1, int(ceil($p / 100.0 * [llength $sorted])))}]
    lappend percentiles [format %.1f [lindex $sorted [expr {$rank - 1}]]]
  }
  if {$worst > $reach_limit} {
    set over 0
    foreach d $distances {
      if {$d > $reach_limit} {
        incr over
      }
    }
    lappend faults [format "%d of the cells lie over %.0f um from every group, the farthest %s at %.1f um" \
      $over $reach_limit $worst_cell $worst]
  }
}
verdict distance $faults [format "largest %.1f um (%s, group %s), 50th/90th/99th percentiles %s um\
  over %d register and logic cells and %d groups, limit %.0f um" $worst $worst_cell $worst_group \
  [join $percentiles /] [llength $distances] [llength $sites] $reach_limit]

# verdict
if {[llength $failed]} {
  puts "check-spares: FAIL, [join $failed {, }] ($database)"
  exit 1
}
puts [format "check-spares: PASS, %d spares (%.2f%%) and %d ties in %d groups, farthest cell %.1f um ($database)" \
  [dict size $spares] [expr {100 * $share}] [dict size $ties] [dict size $groups] $worst]
