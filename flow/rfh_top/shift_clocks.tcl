# Each shift-clock gate goes beside its partition's clk_fab pin, on the tree net that drives that pin.
set block [ord::get_db_block]
foreach entry $::shift_clock_gates {
  lassign $entry k gate_name
  set gate [$block findInst $gate_name]
  set fabric_pin [[$block findInst u_port$k] findITerm clk_fab]
  set net [$fabric_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 939 "u_port$k/clk_fab has no clock net after the tree"
  }
  [$gate findITerm CLK] connect $net
  set box [$fabric_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # a partition on the lower row has its pins on its top edge, seen from the top
  set port_box [[$block findInst u_port$k] getBBox]
  if {$y > ([$port_box yMin] + [$port_box yMax]) / 2} {
    set y [expr {$y + 1000}]
  } else {
    set y [expr {$y - 1000}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 940 "shift-clock gate $gate_name on [$net getName], beside u_port$k/clk_fab"
}
detailed_placement
estimate_parasitics -placement
