# routed top: timing of one mode at both corners, the clk_fab tree by group through the hierarchy, hold
# buffers and thresholds
set out $::env(OUT)
set mode $::env(MODE)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "routed: FAIL $text"
}

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# parasitics of the routed metal, one rule set for both corners; a database before routing (ESTIMATE=1)
# is timed on the flow's estimates
set ::clock_tree_built 1
if {[info exists ::env(ESTIMATE)]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_ROOT)/flow/rfh_top/parasitics.tcl
  estimate_parasitics -placement
} else {
  set spef $out/rfh_top.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  # the constraints measure clock arrivals at the partitions' pins, so the parasitics come before them too
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
if {$mode eq "func"} {
  source [file join [file dirname [info script]] core_port_hold.tcl]
}

# slack: setup at the slow corner, hold at both
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
  puts [format "routed: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $mode $corner $setup $setup_total $hold $hold_total]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.setup.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.hold.txt
  report_checks -path_delay min -corner $corner -format end -group_path_count 1000 -slack_max 0 > $out/$mode.$corner.hold_ends.txt
  if {$corner eq "slow" && $setup < 0} {
    fail "$mode setup at $corner misses by [format %.1f [expr {-$setup}]] ps"
  }
  if {$hold < 0} {
    fail "$mode hold at $corner misses by [format %.1f [expr {-$hold}]] ps"
  }
}

# the partition's own clk_fab insertion, as its Liberty view of each corner gives it (max_clock_tree_path,
# rising, against the slew at the pin)
proc port_table {library} {
  set stream [open $library]
  set text [read $stream]
  close $stream
  set at [string first {pin("clk_fab")} $text]
  if {$at < 0 || ![regexp -start $at {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    return ""
  }
  if {$template eq "scalar"} {
    return [list {0} [list $values]]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    return ""
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table slew} {
  lassign $table index values
  if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

set port_tables [dict create]
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach library $::env($variable) {
    if {[string match rfh_port_* [file tail $library]]} {
      dict set port_tables $corner [port_table $library]
    }
  }
  if {![dict exists $port_tables $corner] || [dict get $port_tables $corner] eq ""} {
    fail "no clk_fab insertion in the partition's view at $corner"
    dict set port_tables $corner [list {0} {0}]
  }
}

proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high
}

# the top's share of the skew, from the partition's sign-off run
if {![info exists ::env(SKEW_SHARE)] || ![string is double -strict $::env(SKEW_SHARE)]} {
  fail "no skew share: the partition's sign-off report gives none"
  set skew_share 0.0
} else {
  set skew_share $::env(SKEW_SHARE)
}

# groups of the tree that carries clk_fab in this mode: the top's registers, the partitions' registers
# (pin plus the partition's own insertion) and the SRAM clock pins
set clock [expr {$mode eq "func" ? "clk_fab" : "scan_clk"}]
foreach corner {slow fast} {
  set groups [dict create registers {} partitions {} srams {} pclk {} pins {} inside {}]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {/clk_fab$} $name] && $master eq "rfh_port"} {
      set group partitions
    } elseif {[string match fakeram* $master]} {
      set group srams
    } elseif {[string match ICG* $master] || [string match DLL* $master]} {
      continue
    } elseif {[regexp {u_apb_bridge\.((request|pready_register|held_write)(\$|$)|(prdata|held_word|held_data)\\?\[|u_(apb_reset|acknowledge_sync|fabric_up_sync|irq_sync)\.)} $name]} {
      set group pclk
    } elseif {$master eq "rfh_port"} {
      continue
    } else {
      set group registers
    }
    set value [arrival $pin $corner $clock]
    if {$value eq ""} {
      continue
    }
    if {$group eq "partitions"} {
      set inside [interpolate [dict get $port_tables $corner] [get_property $pin slew_max]]
      dict lappend groups pins $value
      dict lappend groups inside $inside
      set value [expr {$value + $inside}]
    }
    dict lappend groups $group $value
  }
  if {![llength [dict get $groups registers]] || ![llength [dict get $groups partitions]]} {
    fail "$clock at $corner reaches no register or no partition"
    continue
  }
  lassign [summary [dict get $groups registers]] register_mean register_low register_high
  lassign [summary [dict get $groups partitions]] port_mean port_low port_high
  set both [concat [dict get $groups registers] [dict get $groups partitions]]
  lassign [summary $both] all_mean all_low all_high
  puts [format "routed: %s %s %s top registers: %d, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps" $mode $corner $clock \
    [llength [dict get $groups registers]] $register_mean $register_low $register_high [expr {$register_high - $register_low}]]
  lassign [summary [dict get $groups pins]] pin_mean pin_low pin_high
  lassign [summary [dict get $groups inside]] inside_mean inside_low inside_high
  puts [format "routed: %s %s %s partition pins: %d, arrival %.1f to %.1f ps, with the partition's own %.1f to %.1f ps %.1f to %.1f ps" \
    $mode $corner $clock [llength [dict get $groups pins]] $pin_low $pin_high $inside_low $inside_high $port_low $port_high]
  puts [format "routed: %s %s %s top registers and partition pins offset: skew %.1f ps, latest %.1f ps" $mode $corner $clock \
    [expr {$all_high - $all_low}] $all_high]
  if {[llength [dict get $groups srams]]} {
    lassign [summary [dict get $groups srams]] sram_mean sram_low sram_high
    puts [format "routed: %s %s %s SRAM clock pins: %d, %.1f to %.1f ps, %.1f ps ahead of the top registers' mean" $mode $corner $clock \
      [llength [dict get $groups srams]] $sram_low $sram_high [expr {$register_mean - $sram_mean}]]
  }
  if {[llength [dict get $groups pclk]]} {
    lassign [summary [dict get $groups pclk]] pclk_mean pclk_low pclk_high
    puts [format "routed: %s %s %s pclk side: %d registers, %.1f to %.1f ps" $mode $corner $clock \
      [llength [dict get $groups pclk]] $pclk_low $pclk_high]
  }
  if {$all_high - $all_low > $skew_share} {
    fail [format "%s %s skew of the top's registers and partition pins is %.1f ps, over %.1f" $clock $corner \
      [expr {$all_high - $all_low}] $skew_share]
  }
}

# pclk in functional mode
if {$mode eq "func"} {
  foreach corner {slow fast} {
    set values {}
    foreach pin [all_registers -rise_clock [get_clocks pclk] -edge_triggered -clock_pins] {
      set value [arrival $pin $corner pclk]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {[llength $values]} {
      lassign [summary $values] mean low high
      puts [format "routed: func %s pclk: %d registers, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps" $corner \
        [llength $values] $mean $low $high [expr {$high - $low}]]
    }
  }
}

# cells: thresholds, and the hold buffers of the repairs (hold*) and of the ECO (eco_hold*) by their instance names
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {[regexp {^(eco_)?hold} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "routed: %d cells, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $cell_area \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $slvt]
puts [format "routed: %d hold buffers, %.1f um2, %.2f%% of the cell area" $hold_count $hold_area $hold_share]

# hold buffers by what their chain joins: SRAM inputs, SRAM outputs, scan inputs, partition pins and ports
proc chain_ends {inst direction} {
  set ends {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        if {[regexp {^(eco_)?hold} [[$other getInst] getName]]} {
          lappend pending [$other getInst]
        } else {
          lappend ends $other
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend ends port
      }
    }
  }
  return $ends
}
set classes [dict create sram_input 0 sram_output 0 scan 0 boundary 0 other 0]
foreach inst [$block getInsts] {
  if {![regexp {^(eco_)?hold} [$inst getName]]} continue
  set sinks [chain_ends $inst out]
  set sources [chain_ends $inst in]
  set class other
  foreach end $sources {
    if {$end ne "port" && [string match fakeram* [[[$end getInst] getMaster] getName]]} {
      set class sram_output
    }
  }
  foreach end $sinks {
    if {$end eq "port"} {
      continue
    }
    set master [[$end getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      set class sram_input
    } elseif {$class eq "other" && [[$end getMTerm] getName] eq "SI"} {
      set class scan
    }
  }
  if {$class eq "other"} {
    foreach end [concat $sinks $sources] {
      if {$end eq "port" || [[[$end getInst] getMaster] isBlock]} {
        set class boundary
      }
    }
  }
  dict incr classes $class
}
puts [format "routed: hold buffers by chain: %d at SRAM inputs, %d behind SRAM outputs, %d at scan inputs, %d at partition pins and ports, %d others" \
  [dict get $classes sram_input] [dict get $classes sram_output] [dict get $classes scan] [dict get $classes boundary] [dict get $classes other]]

if {$slvt > 32.0} {
  fail [format "SLVT cells are %.1f%%, over 32%%" $slvt]
}
if {$hold_share > 10.0} {
  fail [format "hold buffers are %.2f%% of the cell area, over 10%%" $hold_share]
}

if {[llength $failures]} {
  puts "routed: $mode [llength $failures] failed"
} else {
  puts "routed: $mode targets met"
}
