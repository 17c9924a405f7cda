# SLVT share, utilization, channel widths and hold-buffer area of a placed or routed DEF
# A bad input that was seen to fail (SLVT share and hold-buffer area):
#   make check-layout-bad
set def $::env(DEF)
# hold buffers: the repairs' (hold*) and the ECO's (eco_hold*)
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "layout: FAIL $text"
}

if {![file exists $def]} {
  puts "layout: FAIL not run: missing $def"
  exit 1
}

# views: kit cells, then SRAMs and the partition's abstract where the DEF has them
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
foreach library $::env(LIBS) {
  read_liberty $library
}
read_def $def
set block [ord::get_db_block]
set design [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "layout: $design from $def"

# cells by kind
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set holds {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "rfh_port"} {
      lappend partitions $inst
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp "^(eco_)?$hold_prefix" [$inst getName]]} {
    lappend holds $inst
  }
}
if {$cells == 0} {
  puts "layout: FAIL not run: no standard cells in $def"
  exit 1
}

# SLVT share
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "layout: SLVT %d of %d cells, %.1f%% (limit 32%%)" $slvt $cells $slvt_pct]
if {$slvt_pct > 32.0} {
  fail "SLVT share over 32%"
}

# utilization of the rows, taps and fill left out; the rows leave out macros and their halos, so a top's
# partitions and SRAMs are given apart
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "layout: rows %.1f um2, utilization %.1f%% (cells %.1f um2), macros %.1f um2, figure only" \
  $row_area [expr {100.0 * $cell_area / $row_area}] $cell_area $macro_area]

# channels: the gap from each partition to the next one east of it in its row
if {$design eq "rfh_top"} {
  if {[llength $partitions] != 8} {
    fail "[llength $partitions] partitions placed, 8 expected"
  }
  set widest 0.0
  foreach west $partitions {
    set west_box [$west getBBox]
    set gap ""
    foreach east $partitions {
      set east_box [$east getBBox]
      if {$east eq $west || [$east_box xMin] < [$west_box xMax]} {
        continue
      }
      if {[$east_box yMin] >= [$west_box yMax] || [$east_box yMax] <= [$west_box yMin]} {
        continue
      }
      set width [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
      if {$gap eq "" || $width < $gap} {
        set gap $width
      }
    }
    if {$gap ne ""} {
      puts [format "layout: channel east of %s %.3f um" [$west getName] $gap]
      set widest [expr {max($widest, $gap)}]
    }
  }
  puts [format "layout: widest channel %.3f um (limit 10 um)" $widest]
  if {$widest > 10.0} {
    fail "channel wider than 10 um"
  }
} else {
  puts "layout: channel widths not measured, $design holds no partitions"
}

# hold buffers by where they sit. The domain of a register comes from clocks created here on the
# clock ports in functional mode, so the crossings' own exceptions do not hide their paths.
create_clock -name clk_fab -period 0.937 [get_ports clk_fab]
create_clock -name clk_dec -period 1.0 [get_ports clk_dec*]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period 10 [get_ports pclk]
}
set_case_analysis 0 [get_ports scan_mode]
set domain [dict create]
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock] {
    dict set domain [get_full_name $register] [get_name $clock]
  }
}

# ends of a hold buffer's net: through further buffers and inverters to the first pins that are not theirs
proc buffer_ends {inst} {
  global hold_prefix
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        if {[regexp "^(eco_)?$hold_prefix" [$next getName]] || [regexp {^(BUF|HB|INV)} [[$next getMaster] getName]]} {
          lappend pending $next
        } else {
          lappend ends [list pin $sink]
        }
      }
    }
  }
  return $ends
}

# clocks of the registers that start the paths through an instance, back through its input cone
proc start_domains {inst} {
  global domain
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 5000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && "port" ni $found} {
        lappend found port
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        set kind [expr {[string match fakeram* [[$source getMaster] getName]] ? "sram" : "partition"}]
        if {$kind ni $found} {
          lappend found $kind
        }
        continue
      }
      if {[dict exists $domain [$source getName]]} {
        if {[dict get $domain [$source getName]] ni $found} {
          lappend found [dict get $domain [$source getName]]
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# A buffer that serves several ends takes the first class that fits: an SRAM's input (macro) or a
# partition's pin, a scan input, an SRAM's read path (macro), a path from an input port or to an output
# port, a path between domains, any other path.
set classes {domain macro partition port scan other}
foreach class $classes {
  dict set split $class 0.0
  dict set split_count $class 0
}
set hold_area 0.0
foreach inst $holds {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set hold_area [expr {$hold_area + $area}]
  set class other
  set end_domains {}
  foreach end [buffer_ends $inst] {
    lassign $end kind item
    if {$kind eq "port"} {
      if {[string match scan_out* $item]} {
        set class scan
      } elseif {$class eq "other"} {
        set class port
      }
      continue
    }
    set sink_inst [$item getInst]
    if {[[$sink_inst getMaster] isBlock]} {
      set class [expr {[string match fakeram* [[$sink_inst getMaster] getName]] ? "macro" : "partition"}]
      break
    }
    if {[$item getMTerm] ne "NULL" && [[$item getMTerm] getName] eq "SI"} {
      set class scan
      continue
    }
    if {[dict exists $domain [$sink_inst getName]]} {
      lappend end_domains [dict get $domain [$sink_inst getName]]
    }
  }
  set starts [expr {$class in {other port} && [llength $end_domains] ? [start_domains $inst] : {}}]
  if {"sram" in $starts} {
    set class macro
  } elseif {"port" in $starts && $class eq "other"} {
    set class port
  }
  if {$class eq "other" && [llength $end_domains]} {
    foreach start $starts {
      if {$start in {sram partition port}} {
        continue
      }
      if {$start ni $end_domains} {
        set class domain
        break
      }
    }
  }
  dict set split $class [expr {[dict get $split $class] + $area}]
  dict incr split_count $class
}

set limit [expr {$design eq "rfh_top" ? 10.0 : 8.0}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "layout: hold buffers (%s* and eco_%s*) %d cells, %.1f um2, %.2f%% of %.1f um2 cell area (limit %.0f%%)" \
  $hold_prefix $hold_prefix [llength $holds] $hold_area $hold_pct $cell_area $limit]
foreach class $classes {
  puts [format "layout:   %-9s %5d cells, %7.1f um2, %.2f%% of cell area" $class [dict get $split_count $class] \
    [dict get $split $class] [expr {100.0 * [dict get $split $class] / $cell_area}]]
}
if {$hold_pct > $limit} {
  fail [format "hold-buffer area over %.0f%%" $limit]
}

if {[llength $failures]} {
  puts "layout: FAIL [llength $failures] figures over their limits"
  exit 1
}
puts "layout: PASS"
