# Clock gates whose registers the tree reaches late go on an earlier tree net. The tree builder balances
# gated branches against the rest only coarsely: in run 15 the frame table's slot gates and the header
# banks' line gates put their registers up to 45 ps after the top's mean at SS, the tail of the 61 ps skew.
# Runs in the post-tree hook after sram_clocks.tcl, whose tree nets and procedures it uses. On the tree
# of run 15, with placement estimates, it took the spread of the registers at SS from 44.5 to 36.0 ps.
proc slow_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {[regexp {\(clk_fab \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# registers behind a gate, through the buffers of its own tree
proc gated_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] && [llength $found] < 400} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        if {[string match SDF* [$master getName]]} {
          lappend found [pin_name $iterm]
        }
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set gate_lead_limit 8.0
set moved 0
set slow_sum 0.0
set slow_count 0
for {set index 0} {$index < [llength $registers]} {incr index 20} {
  set arrival [slow_arrival [lindex $registers $index]]
  if {$arrival ne ""} {
    set slow_sum [expr {$slow_sum + $arrival}]
    incr slow_count
  }
}
set slow_mean [expr {$slow_sum / $slow_count}]
utl::info FLW 941 [format "gated clocks: registers at %.1f ps at the slow corner (%d sampled)" $slow_mean $slow_count]

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match g_shift_clock* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [lsearch -exact -index 0 $tree_nets $net] < 0} {
    continue
  }
  set behind [gated_registers $inst]
  if {![llength $behind]} {
    continue
  }
  set values {}
  foreach pin [lrange $behind 0 7] {
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    continue
  }
  set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $slow_mean}]
  if {$late < $gate_lead_limit} {
    continue
  }
  set gate_arrival [slow_arrival [pin_name $clock_pin]]
  set target [expr {$gate_arrival - $late}]
  lassign [pin_place $clock_pin] px py
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate candidate_net driver
    lassign [pin_place $driver] dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    if {$distance > 40.0} {
      continue
    }
    set arrival [slow_arrival [pin_name $driver]]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival + $distance * 0.1 - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $candidate_net $arrival]
    }
  }
  if {$best eq "" || [lindex $best 1] eq $net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  incr moved
  utl::info FLW 942 [format "gated clock %s: registers %.1f ps late, gate from %.1f ps to %s at %.1f ps" \
    [$inst getName] $late $gate_arrival [[lindex $best 1] getName] [lindex $best 2]]
}
utl::info FLW 943 "gated clocks: $moved clock gates moved to earlier tree nets"
estimate_parasitics -placement
