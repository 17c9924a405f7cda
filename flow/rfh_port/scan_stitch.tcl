# scan chains stitched by location after global placement
# Chain 0 holds the flops on the clk_dec tree, chains 1 to 3 split the clk_fab flops into three
# strips from west to east. Each chain stays on one tree, so no lockup latch is needed. The
# synchronizers are not scan flops and are never in a chain.
set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the clock ports that a net is driven from, through buffers, inverters, clock gates and the clock mux
proc clock_roots {net depth} {
  upvar #0 root_cache root_cache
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

# order by rows of 5.4 um, alternating direction, so that each link stays short
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / (5.4 * $::dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set fab_flops {}
set dec_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [clock_roots [[$inst findITerm CLK] getNet] 0]
  if {"clk_dec" in $roots} {
    lappend dec_flops $inst
  } elseif {"clk_fab" in $roots} {
    lappend fab_flops $inst
  } else {
    utl::error FLW 911 "scan flop [$inst getName] is on no known clock tree ($roots)"
  }
}

set strips {{} {} {}}
set by_x {}
foreach flop $fab_flops {
  lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set count [llength $by_x]
set index 0
foreach item [lsort -integer -index 0 $by_x] {
  set strip [expr {min(2, $index * 3 / $count)}]
  lset strips $strip [concat [lindex $strips $strip] [list [lindex $item 1]]]
  incr index
}
set chains [list [serpentine $dec_flops]]
foreach strip $strips {
  lappend chains [serpentine $strip]
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report {}
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 912 "scan chain $chain is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block [$flop findITerm QN] "scan_link_${chain}_$position"]
    incr position
  }

  # scan_out is tied low in the RTL; the tie goes and the last flop drives the pin
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  # a last flop whose output also feeds logic reaches the pin through its own buffer, kept by later repairs
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "output_scan_out$chain"]
    set pin_net [odb::dbNet_create $block "scan_out${chain}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $pin_net
  }
  $scan_out connect $net
  lappend report [llength $flops]
  utl::info FLW 913 "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
global_connect
utl::info FLW 914 "scan chains: lengths $report, clk_dec flops [llength $dec_flops], clk_fab flops [llength $fab_flops]"
