# scan chains of the top's own flops, stitched by location after global placement
# The flops are cut into eight bands by height, one chain each. A chain runs east through the upper half
# of its band and back west through the lower half, so that it starts and ends near its scan ports on
# the west edge. The pclk side of the APB bridge leads the first chain (scan_in[32]), and a lockup latch on the pclk tree joins
# it to the clk_fab flops. Synchronizer flops are no scan flops and stay out of every chain.
set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set first_port 32

# the clock ports that a net is driven from, through buffers, inverters, clock gates and the clock muxes
proc clock_roots {net depth} {
  upvar #0 top_root_cache root_cache
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  set key [$net getName]
  if {[info exists root_cache($key)]} {
    return $root_cache($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
    }
  }
  set root_cache($key) [lsort -unique $roots]
  return $root_cache($key)
}

# flops with their places, {x y inst}
proc placed {flops} {
  lmap flop $flops { list {*}[$flop getLocation] $flop }
}

# order by rows of 5.4 um, alternating direction
proc serpentine {flops} {
  set keyed {}
  foreach item [placed $flops] {
    lassign $item x y flop
    set band [expr {int($y / (5.4 * $::dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# east through the upper half of a band, west through the lower half
proc loop_order {items} {
  set by_y [lsort -integer -index 1 $items]
  set half [expr {[llength $by_y] / 2}]
  set west [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $by_y $half end]]
  return [lmap item [concat $east $west] { lindex $item 2 }]
}

set fab_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [clock_roots [[$inst findITerm CLK] getNet] 0]
  if {"pclk" in $roots} {
    lappend apb_flops $inst
  } elseif {"clk_fab" in $roots} {
    lappend fab_flops $inst
  } else {
    utl::error FLW 921 "scan flop [$inst getName] is on no known clock tree ($roots)"
  }
}
if {![llength $apb_flops] || ![llength $fab_flops]} {
  utl::error FLW 922 "scan flops: [llength $fab_flops] on clk_fab and [llength $apb_flops] on pclk"
}

# equal lengths, chain 0 counting its pclk flops
set total [expr {[llength $fab_flops] + [llength $apb_flops]}]
set length [expr {int(ceil(double($total) / $chain_count))}]
set by_y [lsort -integer -index 1 [placed $fab_flops]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$chain == 0 ? $length - [llength $apb_flops] : $length}]
  set end [expr {$chain == $chain_count - 1 ? [llength $by_y] - 1 : $start + $size - 1}]
  lappend chains [loop_order [lrange $by_y $start $end]]
  set start [expr {$end + 1}]
}
set apb_order [serpentine $apb_flops]

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc link {flop net} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $net
}

# scan_out is tied low in the RTL: the port, or the port buffer in front of it, takes the chain
proc drive_scan_out {block bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] \
            && [llength [$old getITerms]] == 2 && [llength [$old getBTerms]] == 1} {
        set input [$inst findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
        remove_dead_tie $tie
        return
      }
    }
    $bterm disconnect
    remove_dead_tie $old
  }
  $bterm connect $net
}

proc remove_dead_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set position 0

  # chain 0: the pclk flops, then a lockup latch, transparent while the pclk tree is low, that holds the
  # last pclk bit for half a cycle against the later clk_fab tree
  if {$chain == 0} {
    foreach flop $apb_order {
      link $flop $net
      set net [output_net $block [$flop findITerm QN] "scan_link_${chain}_$position"]
      incr position
    }
    set last [lindex $apb_order end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $net
    utl::info FLW 923 "scan chain $chain: lockup latch [$latch getName] after [$last getName], clocked by [[[$last findITerm CLK] getNet] getName]"
  }

  foreach flop [lindex $chains $chain] {
    link $flop $net
    set net [output_net $block [$flop findITerm QN] "scan_link_${chain}_$position"]
    incr position
  }
  drive_scan_out $block [$block findBTerm "scan_out\[$port\]"] $net
  lappend report $position
  utl::info FLW 924 "scan chain $chain (scan_in\[$port\] to scan_out\[$port\]): $position flops"
}
global_connect
utl::info FLW 925 "scan chains: lengths $report, clk_fab flops [llength $fab_flops], pclk flops [llength $apb_flops], lockup latches 1"
