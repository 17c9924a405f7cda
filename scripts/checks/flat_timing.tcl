# flat timing of the top with its eight partitions, one mode and one corner a session: clock insertion
# and skew through the hierarchy, then setup and hold across it
# A bad input that was seen to fail: any run before the routed netlists and SPEF exist (make check-flat-timing).
set mode $::env(MODE)
set corner $::env(CORNER)
set port_dir $::env(PORT_DIR)
set top_dir $::env(TOP_DIR)
set sdc $::env(SDC)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "flat_timing: FAIL $text"
}

# inputs: the sign-off runs' final netlists and parasitics of both levels
set inputs [list $port_dir/layout/final.v $top_dir/layout/final.v $port_dir/parasitics/$corner.spef \
  $top_dir/parasitics/$corner.spef $sdc]
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "flat_timing: FAIL $mode $corner not run: missing [join $missing {, }]"
  exit 1
}

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $port_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design rfh_top
set partitions {}
for {set k 0} {$k < 8} {incr k} {
  lappend partitions u_port$k
}

# registers by tree, from the functional clocks at the ports; in shift mode both trees carry scan_clk
create_clock -name fab_tree -period 1 [get_ports clk_fab]
create_clock -name dec_tree -period 1 [get_ports clk_dec*]
set_case_analysis 0 [get_ports scan_mode]
set fab_pins [all_registers -clock fab_tree -clock_pins]
set dec_pins [all_registers -clock dec_tree -clock_pins]
# The shift-clock gates pass clk_fab to the partitions' scan_clk pins whatever their enable, and the timer
# follows it through the partitions' clock multiplexers: registers of a clk_dec tree belong to it alone.
set dec_names [dict create]
foreach pin $dec_pins {
  dict set dec_names [get_full_name $pin] 1
}
set fab_pins [lmap pin $fab_pins {expr {[dict exists $dec_names [get_full_name $pin]] ? [continue] : $pin}}]
unset_case_analysis [get_ports scan_mode]
delete_clock [all_clocks]
puts "flat_timing: $mode $corner, [llength $fab_pins] register clock pins on the clk_fab tree, [llength $dec_pins] on the clk_dec trees"
if {[llength $fab_pins] == 0 || [llength $dec_pins] == 0} {
  puts "flat_timing: FAIL $mode $corner not run: no registers found on a tree"
  exit 1
}

# The constraints measure clock arrivals at the partitions' pins and pick figures by corner, so the
# parasitics come before them, and again after, since a later load is timed wrongly until the SPEF is
# read again.
proc read_parasitics {} {
  global top_dir port_dir corner partitions
  read_spef $top_dir/parasitics/$corner.spef
  foreach partition $partitions {
    read_spef -path $partition $port_dir/parasitics/$corner.spef
  }
}
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_parasitics
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]

# In shift mode the partitions' own constraints hold clk_dec at 0, so that only scan_clk passes their clock
# multiplexers. The top's shift constraints carry a stand-in clock on the clk_decK ports for the partitions'
# timing views, which would otherwise reach the core side here beside scan_clk.
if {$mode eq "shift"} {
  foreach partition $partitions {
    set loads [get_pins -of_objects [get_nets $partition/clk_dec] -filter "direction == input && is_hierarchical == 0"]
    if {[llength $loads] == 0} {
      puts "flat_timing: FAIL $mode $corner not run: $partition/clk_dec reaches no cell"
      exit 1
    }
    set_case_analysis 0 $loads
  }
}

# Each partition's own crossings, as its constraints give them (rfh_port, both modes): the two sides of a
# copy cross through synchronizers or held data, bounded to one clk_fab period without clock latency, and
# hold is not checked. The top's constraints cannot name these registers, which its own sign-off sees only
# through the partition's timing view.
set crossings 0
foreach partition $partitions {
  if {$mode eq "func"} {
    regexp {(\d+)$} $partition -> k
    set fab_side {}
    foreach cell [all_registers -cells -clock clk_fab] {
      if {[string match $partition/* [get_full_name $cell]]} {
        lappend fab_side $cell
      }
    }
    set dec_side [all_registers -cells -clock clk_dec$k]
  } else {
    set fab_side [get_fanout -from [get_pins $partition/clk_fab] -trace_arcs all -endpoints_only -only_cells]
    set dec_side [get_fanout -from [get_pins $partition/scan_clk] -trace_arcs all -endpoints_only -only_cells]
  }
  if {[llength $fab_side] == 0 || [llength $dec_side] == 0} {
    puts "flat_timing: FAIL $mode $corner not run: no registers on a side of $partition"
    exit 1
  }
  set_max_delay -ignore_clock_latency 937 -from $fab_side -to $dec_side
  set_false_path -hold -from $fab_side -to $dec_side
  set_max_delay -ignore_clock_latency 937 -from $dec_side -to $fab_side
  set_false_path -hold -from $dec_side -to $fab_side
  incr crossings [expr {[llength $fab_side] + [llength $dec_side]}]
}
puts "flat_timing: $mode $corner, partition crossings bounded over $crossings registers"

# insertion: latest rising arrival at a register's clock pin, midway between early and late so that the
# derates do not count; skew: spread of those arrivals. The SRAMs are clocked early on purpose and are
# given apart.
proc clock_figures {name pins insertion_limit skew_limit} {
  global mode corner
  set earliest ""
  set latest ""
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF" || $early eq "" || $early eq "INF" || $early eq "-INF"} {
      fail "$mode $corner: $name register [get_full_name $pin] has no clock arrival"
      return
    }
    set arrival [expr {($late + $early) / 2}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "flat_timing: %s %s %s earliest %.1f ps at %s, latest %.1f ps at %s" $mode $corner $name \
    $earliest $earliest_pin $latest $latest_pin]
  if {$insertion_limit eq ""} {
    puts [format "flat_timing: %s %s %s insertion %.1f ps (figure only), skew %.1f ps (limit %d), over %d registers" \
      $mode $corner $name $latest $skew $skew_limit [llength $pins]]
  } else {
    puts [format "flat_timing: %s %s %s insertion %.1f ps (limit %d), skew %.1f ps (limit %d), over %d registers" \
      $mode $corner $name $latest $insertion_limit $skew $skew_limit [llength $pins]]
    if {$latest > $insertion_limit} {
      fail "$mode $corner: $name insertion over $insertion_limit ps"
    }
  }
  if {$skew > $skew_limit} {
    fail "$mode $corner: $name skew over $skew_limit ps"
  }
}

set register_pins {}
set sram_pins {}
foreach pin $fab_pins {
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}
# the insertion limits are those of clk_fab and clk_dec; in shift mode scan_clk comes through its own
# input buffer and the root multiplexers, and its insertion is a figure only
set fab_insertion [expr {$mode eq "func" ? 595 : ""}]
set dec_insertion [expr {$mode eq "func" ? 350 : ""}]
clock_figures clk_fab $register_pins $fab_insertion 100
if {[llength $sram_pins]} {
  set arrivals [lmap pin $sram_pins { expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2} }]
  puts [format "flat_timing: %s %s clk_fab SRAM clock pins %d, %.1f to %.1f ps, figure only" $mode $corner \
    [llength $sram_pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
foreach partition $partitions {
  set pins {}
  foreach pin $dec_pins {
    if {[string match $partition/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  clock_figures "clk_dec $partition" $pins $dec_insertion 80
}

# setup and hold across the hierarchy
foreach {check kind} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $check] * 1e12}]
  puts [format "flat_timing: %s %s worst %s slack %.1f ps (limit 0)" $mode $corner $kind $slack]
  if {$slack < 0} {
    fail "$mode $corner: $kind slack below 0"
    report_checks -path_delay $check -group_path_count 5 -digits 1
  } else {
    # the worst path, for the record
    report_checks -path_delay $check -digits 1
  }
}

if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
