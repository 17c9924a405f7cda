# routed partition: timing of one mode at both corners, clock trees, hold buffers and thresholds
# A bad input that was seen to fail: the first routed layout with shift constraints that bounded the resets
# behind a 5 ns input delay (shift setup missed by 4.3 ns) and left the chain inputs without hold repair.
set design $::env(DESIGN)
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

# parasitics of the routed metal, one rule set for both corners
set spef $out/$design.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# the port budgets count from the built tree, so the loads are read before the parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# slack by corner: setup at the slow one, hold at both
proc slack {side corner} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}
proc total {side corner} {
  expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}
}
foreach corner {slow fast} {
  set setup [slack max $corner]
  set setup_total [total max $corner]
  set hold [slack min $corner]
  set hold_total [total min $corner]
  puts [format "routed: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $mode $corner $setup $setup_total $hold $hold_total]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.setup.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.hold.txt
  if {$corner eq "slow" && $setup < 0} {
    fail "$mode setup at $corner misses by [expr {-$setup}] ps"
  }
  if {$hold < 0} {
    fail "$mode hold at $corner misses by [expr {-$hold}] ps"
  }
}

# clock trees: latency from the clock pin of the partition to each register, midway between early and late
proc register_latencies {clock corner} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}
# insertion and skew limits of the specification, in ps; clk_fab's insertion is the partition's share of
# the hierarchy's, judged at the slow corner by its mean
set limits {clk_fab {220 60} clk_dec {350 80} scan_clk {{} {}}}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    set latencies [register_latencies $clock $corner]
    if {![llength $latencies]} {
      fail "clock $name reaches no register at $corner"
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "routed: %s %s clock %s: %d registers, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps" \
      $mode $corner $name [llength $latencies] $mean $low $high [expr {$high - $low}]]
    lassign [dict get $limits $name] insertion skew
    if {$skew ne "" && $high - $low > $skew} {
      fail [format "%s skew at %s is %.1f ps, over %d" $name $corner [expr {$high - $low}] $skew]
    }
    if {$name eq "clk_dec" && $high > $insertion} {
      fail [format "clk_dec insertion at %s reaches %.1f ps, over %d" $corner $high $insertion]
    }
    if {$name eq "clk_fab" && $corner eq "slow" && $mean > $insertion} {
      fail [format "clk_fab insertion at slow is %.1f ps, over %d" $mean $insertion]
    }
  }
  report_clock_skew -clock $name > $out/$mode.$name.skew.txt
}

# cells: thresholds, and the hold buffers of the repair by their instance names
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match hold* [$inst getName]]} {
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
if {$slvt > 32.0} {
  fail [format "SLVT cells are %.1f%%, over 32%%" $slvt]
}
if {$hold_share > 8.0} {
  fail [format "hold buffers are %.2f%% of the cell area, over 8%%" $hold_share]
}

if {[llength $failures]} {
  puts "routed: $mode [llength $failures] failed"
} else {
  puts "routed: $mode targets met"
}
