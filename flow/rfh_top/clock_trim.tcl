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
