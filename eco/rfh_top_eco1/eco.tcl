# Functional ECO 1 on the routed top of release 1.3. A flush in the cycle of a good fill's resolve must clear
# line_live of the header bank, so each bank's line_live register takes its next state through an AND with
# the inverted flush (commit_valid and wrap of the frame table). The new cells take fill sites beside their
# registers, no start cell moves, and only the nets that change are routed again.
set out $::env(OUT)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "eco1: FAIL $text"
}

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# registers of the change, and the fill of each row
set live {}
set commit_valid {}
set wrap {}
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [expr {$x + [$master getWidth]}] $inst]
  } elseif {[string match {*u_bank.line_live$*} $name]} {
    lappend live $inst
  } elseif {[string match {*u_frame_table.commit_valid$*} $name]} {
    lappend commit_valid $inst
  } elseif {[string match {*u_frame_table.wrap$*} $name]} {
    lappend wrap $inst
  }
}
if {[llength $live] != 8 || [llength $commit_valid] != 1 || [llength $wrap] != 1} {
  fail "found [llength $live] line_live, [llength $commit_valid] commit_valid and [llength $wrap] wrap registers"
  exit 1
}
set live [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $live]
dict for {y cells} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Puts a new cell on the run of abutting fill cells nearest to (x, y) that is wide enough for it, within
# ten rows. The run's fill cells are removed, and what the cell leaves of the run gets new fill.
set removed_fill 0
set added_fill 0
set fill_master [$db findMaster FILLERxp5_ASAP7_75t_R]
proc place_in_fill {inst x y} {
  global fill_rows removed_fill added_fill fill_master block row_height
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost -1
  dict for {row_y cells} $fill_rows {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 10 * $row_height} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end [lindex $cells $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $cells $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + $dy}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $first $last]
      }
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best row_y first last
  set cells [dict get $fill_rows $row_y]
  set start [lindex $cells $first 0]
  set end [lindex $cells $last 1]
  set orient [[lindex $cells $first 2] getOrient]
  foreach cell [lrange $cells $first $last] {
    odb::dbInst_destroy [lindex $cell 2]
    incr removed_fill
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
  set kept [lrange $cells 0 [expr {$first - 1}]]
  set fill_width [$fill_master getWidth]
  for {set fill_x [expr {$start + $width}]} {$fill_x < $end} {incr fill_x $fill_width} {
    set fill [odb::dbInst_create $block $fill_master "eco1_fill_$added_fill"]
    $fill setOrient $orient
    $fill setLocation $fill_x $row_y
    $fill setPlacementStatus PLACED
    lappend kept [list $fill_x [expr {$fill_x + $fill_width}] $fill]
    incr added_fill
  }
  dict set fill_rows $row_y [concat $kept [lrange $cells [expr {$last + 1}] end]]
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# global routes of every net on the frozen top's layers, kept up to date from here on
source $::env(FLOW_ROOT)/flow/rfh_top/global_route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# The inverted flush exists already: an OR2 of the two registers' QN outputs, buffered out to the banks'
# valid bits. Each new gate takes the copy of it whose loads lie nearest its register, so that no new wire
# crosses the die.
set touched {}
set commit_valid_net [[[lindex $commit_valid 0] findITerm QN] getNet]
set wrap_net [[[lindex $wrap 0] findITerm QN] getNet]
set flush_root {}
foreach iterm [$commit_valid_net getITerms] {
  set inst [$iterm getInst]
  if {![string match {OR2*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach input {A B} {
    if {[[$inst findITerm $input] getNet] eq $wrap_net} {
      set flush_root [[$inst findITerm Y] getNet]
    }
  }
}
if {$flush_root eq {}} {
  fail "no OR2 of commit_valid and wrap"
  exit 1
}
set flush_copies [list $flush_root]
for {set k 0} {$k < [llength $flush_copies]} {incr k} {
  foreach iterm [[lindex $flush_copies $k] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      lappend flush_copies [[$inst findITerm Y] getNet]
    }
  }
}
puts "eco1: inverted flush [$flush_root getName] with [expr {[llength $flush_copies] - 1}] buffered copies"

# the copy with a load nearest to (x, y)
proc nearest_copy {x y} {
  global flush_copies
  set best {}
  set best_distance -1
  foreach net $flush_copies {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [center [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# each bank's line_live register: its old next state AND the inverted flush
set bank 0
foreach register $live {
  set d [$register findITerm D]
  set old_net [$d getNet]
  set new_net [odb::dbNet_create $block eco1_line_live_d_$bank]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] eco1_line_live_$bank]
  $d disconnect
  $d connect $new_net
  lassign [center $register] x y
  set flush_n [nearest_copy $x $y]
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $flush_n
  [$gate findITerm Y] connect $new_net
  if {![place_in_fill $gate $x $y]} {
    fail "no fill site for eco1_line_live_$bank"
  }
  lassign [$gate getLocation] gate_x gate_y
  puts [format "eco1: bank %d %s, gate at (%.3f, %.3f), %.1f um from its register" $bank [$register getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
    [expr {double(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]]
  puts "eco1: bank $bank inverted flush from [$flush_n getName]"
  lappend touched $old_net $new_net
  if {[lsearch -exact $touched $flush_n] < 0} {
    lappend touched $flush_n
  }
  incr bank
}
puts "eco1: $bank cells added, $removed_fill fill cells removed, $added_fill fill cells added"
global_connect

# the changed nets lose their wires and are routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args [list -output_drc $out/eco1_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas -report_file $out/eco1_antennas.log]} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $out/eco1_antennas.log]} {
  fail "antenna violations after repair"
}

# Timing of the new cells on the extracted wires, both modes at both corners, as the routed report loads
# them: the constraints take clock arrivals at the partitions' pins, so the parasitics come before them too.
# Each new gate only narrows a register's next state, so a miss here needs a new placement, not a repair in
# this session, and fails the stage.
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/eco1.spef
write_spef $spef
set_mode func
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/rfh_top/core_port_hold.tcl
foreach {mode libraries} [list shift_slow $::env(SLOW_LIBS) shift_fast $::env(FAST_LIBS)] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
  read_spef -corner $mode $spef
  set ::arrival_scene $mode
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
}
unset ::arrival_scene
set_mode func
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $spef
}
set new_pins [get_pins {eco1_line_live_*/Y}]
foreach scene {slow fast shift_slow shift_fast} {
  foreach {kind name} {max setup min hold} {
    set paths [find_timing_paths -through $new_pins -path_delay $kind -corner $scene -group_path_count 8]
    report_checks -through $new_pins -path_delay $kind -corner $scene -group_path_count 8 -fields {slew cap} -digits 1 \
      > $out/eco1.$scene.$name.txt
    if {[llength $paths] == 0} {
      puts "eco1: $scene $name, no timed path through the new cells"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco1: %s %s through the new cells, worst slack %.1f ps, %d paths" $scene $name $slack [llength $paths]]
    if {$slack < 0} {
      fail "$scene $name slack $slack ps through the new cells"
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco1.electrical.txt
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
puts "eco1: limit violations in both modes: $electrical"
foreach {limit count} $electrical {
  if {$count > 0} {
    fail "$count $limit violations"
  }
}

# outputs as the flow writes them: database, DEF without routing obstructions, netlist without physical cells
write_db $out/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "BLOCK" && [get_lib_cells -quiet */[$master getName]] eq {}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/6_final.v -remove_cells $physical

if {[llength $failures]} {
  puts "eco1: FAIL [llength $failures] problems"
  exit 1
}
puts "eco1: done"
