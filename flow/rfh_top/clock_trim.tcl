# Late leaves of the routed clk_fab tree, trimmed before the ECO's repairs. The tree builder balances the
# branches behind clock gates against the rest by estimate, and routing leaves a few small leaf groups behind a
# gate 10 to 20 ps later than the latest of the rest. The arrivals of the top's registers at SS are measured on
# the extracted wires; a leaf buffer whose registers all lie past the window that the top's skew share leaves
# is taken out, and its registers hang on the net in front of it, one stage earlier. A leaf is taken out only
# where that net already arrives inside the window and the leaf drives nothing but register clock pins.
# Afterwards the changed nets are routed again and the wires extracted once more. Leaves that one stage
# earlier would take too far take the faster threshold of their cell instead.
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
    if {[regexp {u_apb_bridge\.((request|pready|held_write)(\$|$)|(prdata|held_word|held_data)\\?\[|u_(apb_reset|acknowledge_sync|fabric_up_sync|irq_sync)\.)} $name]} {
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
set taken {}
set swapped_all {}
global_route -start_incremental
dict for {name values} $groups {
  if {[tcl::mathfunc::max {*}$values] <= $limit} {
    continue
  }
  set leaf [$::trim_block findInst $name]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    puts "clock_trim: $name is no buffer and stays"
    continue
  }
  set input [$leaf findITerm A]
  set output [$leaf findITerm Y]
  set upstream [$input getNet]
  set leaf_net [$output getNet]
  set loads [lmap iterm [$leaf_net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  if {[llength $loads] != [llength $values] || [llength [$leaf_net getBTerms]]} {
    puts "clock_trim: $name drives more than the top's register clock pins and stays"
    continue
  }
  set before [trim_arrival [get_pins $name/A]]
  if {$before eq "" || $before < $low + 2.0 || $before + 10.0 > $limit} {
    # one stage earlier would be too early: the leaf and the buffer in front of it take the faster threshold of
    # the same cell, which has the same footprint and pins, so that no wire changes
    set swapped {}
    foreach inst [list $leaf [[$upstream getFirstOutput] getInst]] {
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF[^_]*)_ASAP7_75t_L$} $cell -> kind]} {
        replace_cell [get_cells [$inst getName]] ${kind}_ASAP7_75t_SL
        lappend swapped [$inst getName]
      }
    }
    puts [format "clock_trim: %s stays, its input arriving at %.1f ps; to the faster threshold: %s" $name $before $swapped]
    lappend swapped_all {*}$swapped
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  lappend taken $name
  puts [format "clock_trim: %s taken out, %d registers from %.1f..%.1f ps onto its input net at %.1f ps" $name \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $before]
}
global_route -end_incremental
if {[llength $taken] || [llength $swapped_all]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_trim_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  lassign [trim_spread_of [trim_groups]] low high
  puts [format "clock_trim: %d leaves taken out, %d buffers to the faster threshold; top registers at SS %.1f to %.1f ps, spread %.1f ps" [llength $taken] [llength $swapped_all] $low $high [expr {$high - $low}]]
} else {
  puts "clock_trim: no leaf changed"
}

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
