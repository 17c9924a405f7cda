# Late and early leaves of the routed clk_fab tree, trimmed before the ECO's repairs. The tree builder balances
# the branches behind clock gates against the rest by estimate, and routing leaves a few small leaf groups behind a
# gate 10 to 20 ps later than the latest of the rest. The arrivals of the top's registers at SS are measured on
# the extracted wires. A leaf buffer whose registers lie past the window that the top's skew share leaves, and
# the buffer in front of it, take the SLVT cell of the same footprint; the earliest leaves take the RVT cell.
# No wire changes. Taking a late leaf out and hanging its registers on the net in front of it, as a first version
# did, left one register's clock pin at 65.1 ps of slew at TT against the limit of 60 ps (sign-off run of a trial
# of top run 19).
# ps: the top's share of 46.2 ps, less 8 ps for the ECO's later changes and the partitions' pins
set trim_spread 38.0
set ::trim_block [ord::get_db_block]

proc trim_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(clk_fab \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# the top's registers by the cell that drives their clock pin, as the routed report groups them
proc trim_groups {} {
  set groups [dict create]
  foreach pin [all_registers -rise_clock [get_clocks clk_fab] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "rfh_port" || [string match fakeram* $master] || [string match ICG* $master] || [string match DLL* $master]} {
      continue
    }
    if {[regexp {u_apb_bridge\.((request|pready_register|held_write)(\$|$)|(prdata|held_word|held_data)\\?\[|u_(apb_reset|acknowledge_sync|fabric_up_sync|irq_sync)\.)} $name]} {
      continue
    }
    set value [trim_arrival $pin]
    if {$value eq ""} {
      continue
    }
    set iterm [$::trim_block findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $value
  }
  return $groups
}

proc trim_spread_of {groups} {
  set all [concat {*}[dict values $groups]]
  list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
}

set groups [trim_groups]
lassign [trim_spread_of $groups] low high
puts [format "clock_trim: top registers at SS %.1f to %.1f ps, spread %.1f ps, window %.1f ps" $low $high [expr {$high - $low}] $trim_spread]
set limit [expr {$low + $trim_spread}]
set swapped_all {}
dict for {name values} $groups {
  if {[tcl::mathfunc::max {*}$values] <= $limit} {
    continue
  }
  set leaf [$::trim_block findInst $name]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    puts "clock_trim: $name is no buffer and stays"
    continue
  }
  set insts [list $leaf]
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend insts [$driver getInst]
  }
  set swapped {}
  foreach inst $insts {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF[^_]*)_ASAP7_75t_L$} $cell -> kind]} {
      replace_cell [get_cells [$inst getName]] ${kind}_ASAP7_75t_SL
      lappend swapped [$inst getName]
    }
  }
  puts [format "clock_trim: %s, %d registers at %.1f to %.1f ps, to the faster threshold: %s" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $swapped]
  lappend swapped_all {*}$swapped
}
lassign [trim_spread_of [trim_groups]] low high
puts [format "clock_trim: %d buffers to the faster threshold; top registers at SS %.1f to %.1f ps, spread %.1f ps" \
  [llength $swapped_all] $low $high [expr {$high - $low}]]

# The partitions' pins, offset by the partitions' own insertion, fall among the latest of the top's registers
# (a trial of top run 19: pins 476.5 to 493.9 ps against registers 450.3 to 487.3 ps at SS). The earliest
# leaves therefore take the slower threshold of the same cell, which again changes no wire, until the top's
# registers lie within 32 ps.
set groups [trim_groups]
lassign [trim_spread_of $groups] low high
set floor [expr {$high - 32.0}]
set slowed {}
dict for {name values} $groups {
  if {[tcl::mathfunc::min {*}$values] >= $floor} {
    continue
  }
  set leaf [$::trim_block findInst $name]
  set cell [[$leaf getMaster] getName]
  if {[regexp {^(BUF[^_]*)_ASAP7_75t_L$} $cell -> kind]} {
    replace_cell [get_cells $name] ${kind}_ASAP7_75t_R
    lappend slowed $name
  }
}
lassign [trim_spread_of [trim_groups]] low high
puts [format "clock_trim: %d early leaves to the slower threshold; top registers at SS %.1f to %.1f ps, spread %.1f ps" \
  [llength $slowed] $low $high [expr {$high - $low}]]


# Whole branches can lie late or early. On run 34 the registers of the header side, around the root in the west of
# the band, arrived 20 to 30 ps after those in the east, behind leaves that the passes above had already swapped. A
# buffer above the leaves whose registers all lie in the late part takes a faster threshold, and one whose registers
# all lie in the early part the slower, which again changes no wire. Buffers that also clock a partition or an SRAM
# stay, so that their offsets hold. The highest such buffer of a branch is taken, and the passes repeat while they
# move a register.
proc trim_parent {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set iterm [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    set iterm [$inst findITerm CLK]
  } else {
    return ""
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# the buffers from a cell up to the root, through clock gates
proc trim_ancestors {inst} {
  set names {}
  while {$inst ne "" && [llength $names] < 40} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend names [$inst getName]
    } elseif {![string match ICG* $master]} {
      break
    }
    set inst [trim_parent $inst]
  }
  return $names
}

set ::trim_fixed [dict create]
foreach inst [$::trim_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rfh_port"} {
    set iterm [$inst findITerm clk_fab]
  } elseif {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  foreach name [trim_ancestors [[[$iterm getNet] getFirstOutput] getInst]] {
    dict set ::trim_fixed $name 1
  }
}

proc trim_branches {groups} {
  set branches [dict create]
  dict for {name values} $groups {
    foreach buffer [trim_ancestors [$::trim_block findInst $name]] {
      if {![dict exists $::trim_fixed $buffer]} {
        dict lappend branches $buffer {*}$values
      }
    }
  }
  return $branches
}

proc trim_swap {name from to} {
  set inst [$::trim_block findInst $name]
  set cell [[$inst getMaster] getName]
  if {[regexp "^(BUF\[^_\]*)_ASAP7_75t_${from}\$" $cell -> kind]} {
    replace_cell [get_cells $name] ${kind}_ASAP7_75t_$to
    return 1
  }
  return 0
}

proc trim_swappable {name from} {
  string match "*_ASAP7_75t_$from" [[[$::trim_block findInst $name] getMaster] getName]
}

set branch_margin 20.0
set groups [trim_groups]
for {set round 0} {$round < 6} {incr round} {
  lassign [trim_spread_of $groups] low high
  set late {}
  set early {}
  dict for {name values} [trim_branches $groups] {
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    if {$first >= $low + $branch_margin && $last > $low + $trim_spread} {
      lappend late $name
    } elseif {$last <= $high - $branch_margin && $first < $high - $trim_spread} {
      lappend early $name
    }
  }
  # the highest buffer of each branch that can still change
  set changed 0
  foreach {list from to} [list $late L SL $late R L $early L R] {
    set open {}
    foreach name $list {
      if {[trim_swappable $name $from]} {
        lappend open $name
      }
    }
    foreach name $open {
      set parent [trim_parent [$::trim_block findInst $name]]
      if {$parent ne "" && [lsearch -exact $open [$parent getName]] >= 0} {
        continue
      }
      incr changed [trim_swap $name $from $to]
    }
  }
  set groups [trim_groups]
  lassign [trim_spread_of $groups] low high
  puts [format "clock_trim: branches, round %d: %d buffers swapped; top registers at SS %.1f to %.1f ps, spread %.1f ps" \
    $round $changed $low $high [expr {$high - $low}]]
  if {$changed == 0} {
    break
  }
}
