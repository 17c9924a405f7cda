# Repair of the last slew, setup and hold misses on the routed top, from extracted parasitics: the cells
# change in place, and only their nets are routed again.
set ::clock_tree_built 1
# Parasitics first: the constraints count the port budgets from the register nearest the mean clock arrival
# and take the core ports' latencies from the arrivals at the partitions' pins, so they are read on the
# extracted wires, as the routed report reads them. Read before the wires, they named other reference
# registers, and ends at the AXI data inputs that this session timed 8 ps clear of hold missed by 0.7 ps in the
# routed report (a trial of top run 19).
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
set_mode func
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
# shift mode beside the functional one, so that a hold repair in one mode is timed in the other: each corner
# a mode, as in shift_mode.tcl, with its parasitics ahead of its constraints
foreach {mode libraries} [list shift_slow $::env(SLOW_LIB_FILES) shift_fast $::env(FAST_LIB_FILES)] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
  read_spef -corner $mode $spef
  set ::arrival_scene $mode
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
}
unset ::arrival_scene
set_mode func
set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $spef
}
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(ROUTER_SETUP)]} {
  source $::env(ROUTER_SETUP)
}
source $::env(ROUTER_REPAIR)
# the flow's cell restrictions, which this stage does not set by itself: without them the slew repair of a
# first try put delay cells on a clk_fab path
set_dont_use $::env(DONT_USE_CELLS)
# late leaves of the clock tree first, on their own routing pass
source $::env(HOOKS)/clock_trim.tcl
global_route -start_incremental

# presetn is the one input that the flow's port buffering left out (run 11's sign-off, electrical check)
foreach port {presetn} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_name $net] -buffer_name input_$port -net_name ${port}_buffered
}

# The partitions' scan inputs are shift-mode paths with 5 ns of setup. The port's reference register is launched
# from its early clock arrival with no credit for the trunk that it shares with the partition's register (320.2
# ps early against 401.6 ps late at FF in shift mode, top run 20), and flat timing of both levels missed hold at
# scan_in[1] by 23.0 ps (top run 19). Three buffers in front of each partition pin give that back.
set delayed 0
for {set k 0} {$k < 8} {incr k} {
  foreach pin [get_pins u_port$k/scan_in*] {
    for {set stage 0} {$stage < 3} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name scan_delay_${delayed}_$stage \
        -net_name scan_delay_net_${delayed}_$stage
    }
    incr delayed
  }
}
puts "eco: $delayed partition scan inputs delayed by three buffers"

# The tree builder copied the root multiplexer of clk_fab, and scan_clk reaches its copies over wires that were
# buffered apart from the tree: in shift mode the registers behind one copy got scan_clk 19.1 ps earlier than those
# behind the other at SS, against the same clk_fab arrival in functional mode (run 35), which added as much to the
# skew of shift mode. The earlier copy's scan_clk input gets one buffer, of the size and threshold that bring the
# two arrivals closest at both corners. A BUFx2 of RVT added 33.8 ps there at SS, and buffers in turn on both copies
# put 44 ps on every register's scan_clk and cost the shift mode's hold 4 ps (run 36).
proc root_scan_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc root_scan_gaps {pins} {
  lassign $pins first second
  set gaps {}
  foreach scene {shift_slow shift_fast} {
    set first_arrival [root_scan_arrival $first $scene]
    set second_arrival [root_scan_arrival $second $scene]
    if {$first_arrival eq "" || $second_arrival eq ""} {
      return ""
    }
    lappend gaps [expr {$second_arrival - $first_arrival}]
  }
  return $gaps
}

set root_pins {}
foreach inst [get_cells -hierarchical *clk_fab_mux*] {
  if {[string match AO22* [get_property $inst ref_name]]} {
    lappend root_pins [get_pins [get_full_name $inst]/A1]
  }
}
set root_gaps ""
if {[llength $root_pins] == 2} {
  set root_gaps [root_scan_gaps $root_pins]
}
if {$root_gaps eq ""} {
  puts "eco: no scan_clk arrival at two root multiplexers"
} else {
  puts [format "eco: scan_clk at the second root multiplexer %.1f ps after the first at SS, %.1f at FF" {*}$root_gaps]
  set early [expr {[lindex $root_gaps 0] > 0 ? [lindex $root_pins 0] : [lindex $root_pins 1]}]
  if {abs([lindex $root_gaps 0]) >= 6.0} {
    # the new cell's name ends in a number of the command's own
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $early] -buffer_name root_scan_delay \
      -net_name root_scan_delay_net
    set root_delay [get_cells root_scan_delay*]
    set best ""
    set best_miss 1e9
    foreach size {BUFx2 BUFx3 BUFx4f BUFx6f} {
      foreach threshold {R L SL} {
        replace_cell $root_delay ${size}_ASAP7_75t_$threshold
        set gaps [root_scan_gaps $root_pins]
        set miss [tcl::mathfunc::max [expr {abs([lindex $gaps 0])}] [expr {abs([lindex $gaps 1])}]]
        if {$miss < $best_miss} {
          set best ${size}_ASAP7_75t_$threshold
          set best_miss $miss
        }
      }
    }
    replace_cell $root_delay $best
    puts [format "eco: %s on scan_clk at the earlier root multiplexer; now %.1f ps apart at SS, %.1f at FF" $best \
      {*}[root_scan_gaps $root_pins]]
  }
}

# Slew and load on the routed wires: run 11 left 50 pins over the 320 ps limit at SS, most on the scan_en
# tree to the clock gates. The scan_clk wires to the root multiplexers and the partitions are held at 0 in
# functional mode, and a first try buffered them as data, which put 209 ps more on scan_clk in shift mode;
# they stay as the tree stage left them.
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_clk] getNet]]
set scan_clock_nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $scan_clock_nets [$net getName]] >= 0} {
    continue
  }
  lappend scan_clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "eco: [llength $scan_clock_nets] scan_clk nets kept"
set_dont_touch [get_nets $scan_clock_nets]
# a margin on the limits, since sign-off extracts the slow corner with the maximum wire values
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch [get_nets $scan_clock_nets]

# scan_mode is held by case analysis in both modes, so no repair sees the slew of its repeaters, and sign-off
# found an INVx1 on it driving six pins 6 ps over the 320 ps limit at SS (run 18i). Each of its repeaters
# smaller than x4 gets that size.
set pending [list [[$block findBTerm scan_mode] getNet]]
set scan_mode_nets {}
set resized 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $scan_mode_nets [$net getName]] >= 0} {
    continue
  }
  lappend scan_mode_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    if {[regexp {^(INV|BUF)x[123]_(ASAP7_75t_[RLS]+)$} $master -> kind flavor]} {
      replace_cell [get_cells [$inst getName]] ${kind}x4_$flavor
      incr resized
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "eco: $resized repeaters on scan_mode set to x4 over [llength $scan_mode_nets] nets"
# The router's last pass took up to 7 ps of a 5 ps margin (run 18d: -2.2 ps at SS on an AXI data input
# behind five hold buffers, which leave it 40 ps of hold at FF). With 20 ps this repair times that input at
# +4.2 ps and leaves it, while the routed report reads -2.1 ps (run 18e).
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold by a buffer in front of each end that misses in either mode, since repair_timing -hold on this
# database put in thousands of buffers for four ends. Ends within 6 ps of a miss count, and the ends are timed
# again after each round, up to three buffers an end. With one buffer at 2 ps, twelve ends of a first try of
# top run 19 still missed by up to 6.8 ps in shift mode at FF once routed; with rounds at 4 ps, ten ends at the
# AXI data and compression-message inputs missed by up to 3.1 ps, which this session had timed at 4 ps or more.
set count 0
set kept {}
for {set round 0} {$round < 3} {incr round} {
  set hold_ends {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -corner $scene -slack_max 6 -group_path_count 300 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set hold_ends [get_full_name $pin] $pin
    }
  }
  # the first routed top of the repaired RTL left 285 such ends before this round, against 200 allowed before
  if {[dict size $hold_ends] > 400} {
    error "eco: [dict size $hold_ends] ends miss hold, more than an ECO should mend"
  }
  if {![dict size $hold_ends]} {
    break
  }
  dict for {name pin} $hold_ends {
    # an end without 35 ps of setup keeps its path: a buffer in front of u_axi_request.out_address[10], timed
    # here with 25 ps of setup, took it to -3.5 ps once routed, and out_address[12] with 36.8 ps missed hold in
    # shift mode at FF by 0.1 ps without one (trials of top run 19)
    set late [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$late ne ""} {
      set setup [get_property $late slack]
      if {abs($setup) < 1e-6} {
        set setup [expr {$setup * 1e12}]
      }
      if {$setup < 35.0} {
        puts [format "eco: %s keeps its path, %.1f ps of setup" $name $setup]
        dict set kept $name $pin
        continue
      }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
  puts "eco: hold round [expr {$round + 1}], [dict size $hold_ends] ends"
}
puts "eco: $count hold buffers"

# An end that keeps its path and stays within 6 ps of a hold miss gets slower cells of the same function on its
# own tail: the cells of its worst hold path, nearest the end first, whose outputs drive only the next pin of
# that path, so that a change times no other end. Each is chosen by its timing here, which costs a few ps of setup
# where a BUFx2 costs about 30 ps at SS. The enables of u_axi_request.out_address, with 24 to 29 ps of setup,
# missed hold in shift mode at FF by up to 1.4 ps without it (a trial of top run 19). With the D pin's driver
# alone, top run 24 left AXI data inputs 1 to 4 ps short of hold behind BUFx4 hold buffers that no size made
# slower, while the BUFx2 ahead of them gain about 5 ps at FF as BUFx4.
# the worst slack at a pin over every scene: without -corner, a search sees only the current mode's scenes
proc eco_slack {pin side} {
  set worst ""
  foreach scene {slow fast shift_slow shift_fast} {
    set path [lindex [find_timing_paths -path_delay $side -corner $scene -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set value [get_property $path slack]
    if {abs($value) < 1e-6} {
      set value [expr {$value * 1e12}]
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
# the cells of the end's own tail on its worst hold (or setup) path, nearest the end first, at most eight: top run 25 left
# AXI data inputs 4 to 8 ps short of hold behind three BUFx4 hold buffers, the slowest buffers at their loads,
# with BUFx2 and inverters further up the same tail
proc eco_tail {pin {side min}} {
  set worst ""
  set worst_path ""
  foreach scene {slow fast shift_slow shift_fast} {
    set path [lindex [find_timing_paths -path_delay $side -corner $scene -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set value [get_property $path slack]
    if {$worst eq "" || $value < $worst} {
      set worst $value
      set worst_path $path
    }
  }
  set cells {}
  if {$worst_path eq ""} {
    return $cells
  }
  set points [get_property $worst_path points]
  for {set i [expr {[llength $points] - 1}]} {$i >= 0 && [llength $cells] < 8} {incr i -1} {
    set output [get_property [lindex $points $i] pin]
    if {[get_property $output is_port] || [get_property $output direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $output]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
      break
    }
    set cell [get_cells -of_objects $output]
    if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
      break
    }
    lappend cells $cell
  }
  return $cells
}
# the cells that may stand in for a master: a buffer or an inverter tries each size and threshold, since a BUFx2
# at a small load is faster than a BUFx4 and a small inverter on a long wire slower than a large one; another cell
# tries its slower thresholds
proc eco_candidates {master} {
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master]} {
    set candidates {}
    foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} {
      foreach flavor {R L SL} {
        lappend candidates BUF${size}_ASAP7_75t_$flavor
      }
    }
    return $candidates
  }
  if {[regexp {^INVx[0-9]+_ASAP7_75t_(R|L|SL)$} $master]} {
    set candidates {}
    foreach size {x1 x2 x3 x4 x5 x6 x8 x11 x13} {
      foreach flavor {R L SL} {
        lappend candidates INV${size}_ASAP7_75t_$flavor
      }
    }
    return $candidates
  }
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [list ${base}_ASAP7_75t_R]
  }
  return {}
}
# slows the tails of the given ends that stay within 6 ps of a hold miss, each cell as far as the end keeps
# ::eco_setup_floor of setup (10 ps on the first round's wires, 6 ps on extracted ones); returns the count of cells
# changed
set ::eco_setup_floor 10.0
proc eco_slow_tails {ends} {
  set slowed 0
  dict for {name pin} $ends {
    set before_hold [eco_slack $pin min]
    set before_setup [eco_slack $pin max]
    if {$before_hold eq "" || $before_hold >= 6.0} {
      continue
    }
    set tail [eco_tail $pin]
    if {![llength $tail]} {
      puts [format "eco: %s stays %.1f ps from hold, its driver serves other pins" $name $before_hold]
      continue
    }
    set hold $before_hold
    set changes {}
    foreach cell $tail {
      if {$hold >= 6.0} {
        break
      }
      set master [get_property $cell ref_name]
      set best $master
      set best_hold $hold
      # the most hold that leaves the setup floor is kept
      foreach candidate [eco_candidates $master] {
        if {$candidate eq $master || [catch {replace_cell $cell $candidate}]} {
          continue
        }
        set trial_hold [eco_slack $pin min]
        set trial_setup [eco_slack $pin max]
        if {$trial_setup >= $::eco_setup_floor && $trial_hold > $best_hold} {
          set best $candidate
          set best_hold $trial_hold
        }
      }
      replace_cell $cell $best
      set hold $best_hold
      if {$best ne $master} {
        incr slowed
        lappend changes "[get_full_name $cell] from $master to $best"
      }
    }
    puts [format "eco: %s from %.1f ps of hold and %.1f ps of setup to %.1f and %.1f: %s" $name $before_hold \
      $before_setup [eco_slack $pin min] [eco_slack $pin max] [expr {[llength $changes] ? [join $changes ", "] : "no cell changed"}]]
  }
  return $slowed
}
puts "eco: [eco_slow_tails $kept] cells on the tails of kept ends changed"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
global_connect

# A second round on the wires of the first. The buffers that the first round adds have no extracted wires in its
# timing, and on top run 25 the setup repair's new buffers on the path from cmp_gen[5] drove 8 to 10 fF once
# routed, which missed setup by 19.3 ps at SS. This round changes only cell sizes and thresholds, timed on the
# wires extracted after the first: setup repair first, then the tails of the ends within 6 ps of a hold miss.
set spef $::env(RESULTS_DIR)/5_2_route_eco2.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
set_mode func
foreach scene $scenes {
  read_spef -corner $scene $spef
}
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence {size vt_swap} -repair_tns 100

# An input port's path is held between a setup budget at SS and a hold budget at FF in shift mode, about 2.25 to 1
# in delay on top run 25, and a tail of weak inverters on long wires (2.7 to 1) broke it: the path from cmp_gen[5]
# missed setup by 19 ps with 15 ps of hold, and the repair above, once its own hold repair had run, took its sizes
# back. Each end that stays under 5 ps of setup gets faster cells on its own tail, each the size and threshold that
# gives the most setup while hold keeps 3 ps (or what it had, if less).
proc eco_fast_candidates {master} {
  set candidates {}
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master]} {
    foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} {
      foreach flavor {R L SL} {
        lappend candidates BUF${size}_ASAP7_75t_$flavor
      }
    }
  } elseif {[regexp {^INVx[0-9]+_ASAP7_75t_(R|L|SL)$} $master]} {
    foreach size {x1 x2 x3 x4 x5 x6 x8 x11 x13} {
      foreach flavor {R L SL} {
        lappend candidates INV${size}_ASAP7_75t_$flavor
      }
    }
  } elseif {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    set candidates [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set candidates [list ${base}_ASAP7_75t_SL]
  }
  return $candidates
}
proc eco_speed_tails {ends} {
  set changed 0
  dict for {name pin} $ends {
    set before_setup [eco_slack $pin max]
    set before_hold [eco_slack $pin min]
    if {$before_setup eq "" || $before_setup >= 5.0} {
      continue
    }
    set floor [expr {$before_hold eq "" ? 3.0 : min(3.0, $before_hold)}]
    set setup $before_setup
    set changes {}
    foreach cell [eco_tail $pin max] {
      if {$setup >= 5.0} {
        break
      }
      set master [get_property $cell ref_name]
      set best $master
      set best_setup $setup
      foreach candidate [eco_fast_candidates $master] {
        if {$candidate eq $master || [catch {replace_cell $cell $candidate}]} {
          continue
        }
        set trial_setup [eco_slack $pin max]
        set trial_hold [eco_slack $pin min]
        if {($trial_hold eq "" || $trial_hold >= $floor) && $trial_setup > $best_setup} {
          set best $candidate
          set best_setup $trial_setup
        }
      }
      replace_cell $cell $best
      set setup $best_setup
      if {$best ne $master} {
        incr changed
        lappend changes "[get_full_name $cell] from $master to $best"
      }
    }
    puts [format "eco: %s from %.1f ps of setup and %.1f ps of hold to %.1f and %.1f: %s" $name $before_setup \
      $before_hold [eco_slack $pin max] [eco_slack $pin min] [expr {[llength $changes] ? [join $changes ", "] : "no cell changed"}]]
  }
  return $changed
}
set setup_ends {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay max -corner $scene -slack_max 5 -group_path_count 300 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set setup_ends [get_full_name $pin] $pin
  }
}
puts "eco: second round, [dict size $setup_ends] ends under 5 ps of setup"
puts "eco: second round, [eco_speed_tails $setup_ends] cells on their tails changed"

set ::eco_setup_floor 6.0
set hold_ends {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -corner $scene -slack_max 6 -group_path_count 300 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set hold_ends [get_full_name $pin] $pin
  }
}
puts "eco: second round, [dict size $hold_ends] ends within 6 ps of a hold miss"
puts "eco: second round, [eco_slow_tails $hold_ends] cells on their tails changed"

# An end that still stays within 3 ps of a hold miss gets another scan flip-flop of its own, where that leaves the
# register's other ends as they were: on top run 25, SDFHx4 in place of SDFHx1 gave 4 to 6 ps more hold at the D
# pins of capture_data[176], message_gen[15] and spare_valid, whose tails held only the slowest buffers already.
proc eco_register_slack {cell side} {
  set worst ""
  set ends [get_pins -quiet -of_objects $cell -filter "direction == input"]
  foreach scene {slow fast shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay $side -corner $scene -from $cell -group_path_count 1]
    foreach pin $ends {
      lappend paths {*}[find_timing_paths -path_delay $side -corner $scene -to $pin -group_path_count 1]
    }
    foreach path $paths {
      set value [get_property $path slack]
      if {abs($value) < 1e-6} {
        set value [expr {$value * 1e12}]
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set swapped 0
set hold_ends {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -corner $scene -slack_max 3 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set hold_ends [get_full_name $pin] $pin
  }
}
dict for {name pin} $hold_ends {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^SDFHx[0-9]_ASAP7_75t_(R|L|SL)$} $master]} {
    continue
  }
  set before_hold [eco_register_slack $cell min]
  set before_setup [eco_register_slack $cell max]
  set best $master
  set best_hold $before_hold
  foreach size {x1 x2 x3 x4} {
    foreach flavor {R L SL} {
      set candidate SDFH${size}_ASAP7_75t_$flavor
      if {$candidate eq $master || [catch {replace_cell $cell $candidate}]} {
        continue
      }
      set hold [eco_register_slack $cell min]
      set setup [eco_register_slack $cell max]
      if {$setup >= min($before_setup, $::eco_setup_floor) && $hold > $best_hold} {
        set best $candidate
        set best_hold $hold
      }
    }
  }
  replace_cell $cell $best
  if {$best ne $master} {
    incr swapped
  }
  puts [format "eco: %s from %.1f ps of hold and %.1f ps of setup at its register to %.1f and %.1f: %s" [get_full_name $cell] \
    $before_hold $before_setup [eco_register_slack $cell min] [eco_register_slack $cell max] \
    [expr {$best ne $master ? "$master to $best" : "no cell changed"}]]
}
puts "eco: second round, $swapped registers changed"

# Output ports are left out above. On top run 32, apb_prdata[30], [23], [3] and [29] missed hold in shift mode at FF
# by up to 6.5 ps against their minimum output delay of 0, with 5 ns of setup budget in both modes. Each output
# within 3 ps of a hold miss gets buffers in front of the port, up to three, until it holds 3 ps.
set port_ends {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -corner $scene -slack_max 3 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      dict set port_ends [get_full_name $pin] $pin
    }
  }
}
set port_buffers 0
dict for {name port} $port_ends {
  set before [eco_slack $port min]
  set label [regsub -all {[][]} $name _]
  for {set count 0} {$count < 3 && [eco_slack $port min] < 3.0} {incr count} {
    set net [get_nets -of_objects $port]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_name $net] -buffer_name hold_port_${label}_$count \
      -net_name ${label}_hold_$count
    incr port_buffers
  }
  puts [format "eco: output %s from %.1f ps of hold to %.1f with %d buffers" $name $before [eco_slack $port min] $count]
}
puts "eco: second round, $port_buffers buffers in front of output ports"
# The resizing above gives cells larger inputs, and no repair of this round saw the slew that their drivers then
# give: on top run 30, rebuffer18037 went from BUFx2 to BUFx6f here, and sign-off read 0.50 ns at its input
# against the 0.32 ns limit at SS. The slew repair runs last, on the wires that the first round routed.
set_dont_touch [get_nets $scan_clock_nets]
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch [get_nets $scan_clock_nets]
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco2_drc.rpt -verbose 1
global_connect

# Where a narrow M7 strap of one grid runs along the edge of a wide one of another, each grid puts its own M6-M7 via
# array on the same M6 strap, and the narrow array's cuts stand 7 nm from the wide array's (the deck wants 45, rule
# V6.S.1-2-3; 32 markers in the sign-off of top run 26, all on VDD where the partition's grid meets the top's). The
# wide array connects the same net's straps there, and the strap metal overlaps, so a via array that lies wholly
# inside a larger one of the same net is taken out.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]]} {
        lappend vias $box
      }
    }
    set inside {}
    foreach box $vias {
      set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      foreach other $vias {
        if {$other ne $box && [$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax] && [$other yMin] <= [$box yMin] \
              && [$other yMax] >= [$box yMax] && ([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin]) > $area} {
          lappend inside $box
          break
        }
      }
    }
    foreach box $inside {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "eco: $removed M6-M7 via arrays inside larger ones of their nets taken out"
