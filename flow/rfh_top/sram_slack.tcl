# routed top: each SRAM's clock arrival against the registers, and the worst slack of its inputs and of its
# read paths, setup at the slow corner and hold at the fast one (functional mode)
set out $::env(OUT)

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

proc mean_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk_fab \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# slack in the constraints' unit (ps)
proc worst {corner kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# mean clk_fab arrival of the top's registers, every tenth scan flop
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend registers [$inst getName]/CLK
  }
}
set means {}
foreach corner {slow fast} {
  set arrivals {}
  for {set index 0} {$index < [llength $registers]} {incr index 10} {
    set arrival [mean_arrival [get_pins [lindex $registers $index]] $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts "sram_slack: FAIL no register arrival at $corner"
    exit 1
  }
  dict set means $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
puts [format "sram_slack: registers' mean clk_fab arrival %.1f ps at SS, %.1f ps at FF (%d sampled)" \
  [dict get $means slow] [dict get $means fast] [expr {([llength $registers] + 9) / 10}]]

set table [open $out w]
puts $table "sram,master,lead_ss_ps,lead_ff_ps,input_setup_ss_ps,input_hold_ff_ps,read_setup_ss_ps,read_hold_ff_ps"
set missing 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set name [$inst getName]
  set clock [get_pins $name/clk]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set row [list $name $master]
  foreach corner {slow fast} {
    set arrival [mean_arrival $clock $corner]
    if {$arrival eq ""} {
      set missing 1
      lappend row ""
    } else {
      lappend row [format %.1f [expr {[dict get $means $corner] - $arrival}]]
    }
  }
  foreach value [list [worst slow max -to $inputs] [worst fast min -to $inputs] \
                   [worst slow max -from $clock] [worst fast min -from $clock]] {
    if {$value eq ""} {
      set missing 1
      lappend row ""
    } else {
      lappend row [format %.1f $value]
    }
  }
  puts $table [join $row ,]
  puts "sram_slack: [join $row {, }]"
}
close $table
if {$missing} {
  puts "sram_slack: FAIL a figure is missing"
  exit 1
}
