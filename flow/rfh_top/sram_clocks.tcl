# SRAM clock pins back on the clk_fab tree, each behind a buffer of its own, on the tree net whose arrival
# puts the pin about 50 ps ahead of the registers at the fast corner. The SRAM inputs need 50 ps of hold,
# which the early clock gives them in place of some 2,900 hold buffers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_lead 50.0
set sram_buffer BUFx4_ASAP7_75t_L

proc fast_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk_fab \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the ungated part of the tree: nets reached from the clk_fab port through the root multiplexer and buffers
set tree_nets {}
set pending [list [[$block findBTerm clk_fab] getNet]]
set seen [dict create]
set registers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      if {[string match SDF* [$master getName]]} {
        lappend registers [pin_name $iterm]
      }
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        if {[string match BUF* [$master getName]]} {
          lappend tree_nets [list [$output getNet] $output]
        }
      }
    }
  }
}

# mean arrival of the top's registers at the fast corner, from every tenth one on the ungated tree
set arrivals {}
for {set index 0} {$index < [llength $registers]} {incr index 10} {
  set arrival [fast_arrival [lindex $registers $index]]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  utl::error FLW 933 "no clk_fab register arrival found on the ungated tree"
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$register_mean - $sram_lead}]
utl::info FLW 934 [format "SRAM clocks: registers at %.1f ps at the fast corner (%d sampled), SRAM target %.1f ps" \
  $register_mean [llength $arrivals] $target]

# Each pin goes on the tree net nearest in time, behind a buffer of its own; the buffer's delay is learnt
# from the pins done so far.
set buffer_delay 40.0
set delays {}
set index 0
proc hang_pin {inst_name pin_name target reach} {
  # the hook runs inside a procedure of the flow, whose variables these are
  upvar 1 block block dbu dbu tree_nets tree_nets sram_buffer sram_buffer buffer_delay buffer_delay \
    delays delays index index register_mean register_mean
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_place $pin] px py
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate net driver
    lassign [pin_place $driver] dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set arrival [fast_arrival [pin_name $driver]]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival + $buffer_delay + $distance * 0.05 - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 935 "no clock tree net within $reach um of $inst_name/$pin_name"
  }
  lassign $best miss net net_arrival
  $pin connect $net
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  estimate_parasitics -placement
  set reached [fast_arrival $inst_name/$pin_name]
  lappend delays [expr {$reached - $net_arrival}]
  set buffer_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  utl::info FLW 936 [format "clock of %s/%s: on %s (%.1f ps), pin at %.1f ps, target %.1f ps, %.1f ps ahead of the registers" \
    $inst_name $pin_name [$net getName] $net_arrival $reached $target [expr {$register_mean - $reached}]]
  incr index
}

foreach entry $::sram_clock_pins {
  hang_pin [lindex $entry 0] clk $target 60.0
}
