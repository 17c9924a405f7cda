# floorplan and scan targets of a placed partition and its flow settings
# A bad input that was seen to fail (the floorplan stage, before placement and stitching):
#   make rfh_port-check CHECK_ODB=build/rfh_port/orfs/results/asap7/rfh_port/base/2_floorplan.odb
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "check: FAIL $text"
}

# flow settings
set settings [dict create]
set stream [open $::env(CONFIG)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach {name wanted} {MAX_ROUTING_LAYER M5 CORE_TARGET_UTILIZATION 64} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    fail "setting $name is not $wanted"
  }
}
set top_layer [[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]]

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
puts [format "check: core %.3f x %.3f um, ratio %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $ratio]
if {abs($ratio - 2.0) > 0.01} {
  fail "core is not a 2:1 rectangle"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "check: utilization %.1f%% (cells and taps over the core)" $utilization]
if {abs($utilization - [dict get $settings CORE_TARGET_UTILIZATION]) > 3.0} {
  fail "utilization is more than 3 points from the target"
}

# keep-outs: the margin between core and die stays free of cells
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$outside} {
  fail "$outside cells lie outside the core"
}

# pins: sides, middles and layers
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne "M6"} {
      fail "supply pin $name is not on M6"
    }
    continue
  }
  if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    fail "pin $name is above [$top_layer getName]"
  }
  if {[string match core_* $name] || $name in {clk_dec rst_dec_n}} {
    set side north
  } else {
    set side south
  }
  if {$side eq "north" && [$box yMax] != [$die yMax] || $side eq "south" && [$box yMin] != [$die yMin]} {
    fail "pin $name is not on the $side edge"
  }
  if {($name in {clk_dec rst_dec_n clk_fab rst_fab_n} || [string match scan_* $name])
      && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} {
    fail "pin $name is not at the middle of the $side edge"
  }
}

# scan chains: traced from scan_in to scan_out through SI and QN
proc clock_root {net depth} {
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_fab clk_dec}} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set roots {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] ni {D SE SI ENA}} {
          lappend roots {*}[clock_root [$input getNet] [expr {$depth + 1}]]
        }
      }
      return [lsort -unique $roots]
    }
  }
  return {}
}
# ends of a scan link: the SI pins and output ports that a net reaches through repair buffers, hold
# buffers and inverters
proc link_ends {net depth} {
  set ends {}
  if {$net eq "NULL" || $depth > 12} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend ends {*}[link_ends [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $ends
}

set chained [dict create]
set lengths {}
set chains [dict get $settings SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] <= 100000} {
    set ends [link_ends $net 0]
    set next {}
    foreach end $ends {
      if {[lindex $end 0] eq "flop"} {
        lappend next [lindex $end 1]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    dict set chained [$flop getName] $chain
    set net [[$flop findITerm QN] getNet]
  }
  set reaches [expr {![llength $next] && [list port "scan_out\[$chain\]"] in $ends}]
  if {![llength $flops] || !$reaches} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths 0
    continue
  }
  lappend lengths [llength $flops]
  set trees {}
  foreach flop $flops {
    lappend trees {*}[clock_root [[$flop findITerm CLK] getNet] 0]
  }
  if {[llength [lsort -unique $trees]] != 1} {
    fail "chain $chain is on the clock trees [lsort -unique $trees]"
  }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {[string match *.stage1* [$end getName]] || [string match DFFASR* [[$end getMaster] getName]]} {
      fail "chain $chain ends on the synchronizer flop [$end getName]"
    }
  }
  if {[llength $flops] > [dict get $settings SCAN_CHAIN_LENGTH_MAX]} {
    fail "chain $chain holds [llength $flops] flops, over [dict get $settings SCAN_CHAIN_LENGTH_MAX]"
  }
}
puts "check: chain lengths $lengths"

set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[string match DFFASR* $master] && [dict exists $chained [$inst getName]]} {
    fail "synchronizer flop [$inst getName] is in a chain"
  }
}
if {$loose} {
  fail "$loose scan flops are in no chain"
}

if {[llength $failures]} {
  puts "check: [llength $failures] failed"
  exit 1
}
puts "check: floorplan and scan targets met"
