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

# An end that keeps its path and stays within 6 ps of a hold miss gets a slower cell in front of its D pin, of
# the same function, chosen by its timing here, which costs a few ps of setup where a BUFx2 costs about 30 ps at
# SS. The enables of u_axi_request.out_address, with 24 to 29 ps of setup, missed hold in shift mode at FF by up
# to 1.4 ps without it (a trial of top run 19).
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
set slowed 0
dict for {name pin} $kept {
  set before_hold [eco_slack $pin min]
  set before_setup [eco_slack $pin max]
  if {$before_hold eq "" || $before_hold >= 6.0} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    puts [format "eco: %s stays %.1f ps from hold, its driver serves other pins" $name $before_hold]
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  # a buffer tries each size and threshold, since a BUFx2 at a small load is faster than a BUFx4; another cell
  # tries its slower thresholds. The most hold that leaves 10 ps of setup is kept.
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master]} {
    set candidates {}
    foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} {
      foreach flavor {R L SL} {
        lappend candidates BUF${size}_ASAP7_75t_$flavor
      }
    }
  } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    set candidates [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set candidates [list ${base}_ASAP7_75t_R]
  } else {
    set candidates {}
  }
  set best $master
  set best_hold $before_hold
  foreach candidate $candidates {
    if {$candidate eq $master || [catch {replace_cell $cell $candidate}]} {
      continue
    }
    set hold [eco_slack $pin min]
    set setup [eco_slack $pin max]
    if {$setup >= 10.0 && $hold > $best_hold} {
      set best $candidate
      set best_hold $hold
    }
  }
  replace_cell $cell $best
  if {$best ne $master} {
    incr slowed
  }
  puts [format "eco: %s from %.1f ps of hold and %.1f ps of setup to %.1f and %.1f: %s from %s to %s" $name \
    $before_hold $before_setup [eco_slack $pin min] [eco_slack $pin max] [get_full_name $cell] $master $best]
}
puts "eco: $slowed cells in front of kept ends changed"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
global_connect
