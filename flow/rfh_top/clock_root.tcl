# The root multiplexer of clk_fab (scan_clk in shift mode) stands where the placer put it, between its
# inputs near the west edge, 250 um from the clk_fab port at the north edge. The tree builder then gave the
# port's net four buffer levels of its own ahead of the multiplexer, 159 ps of insertion at SS before the tree
# proper began (top run 18j), and the tree from the west reached the east end over 400 um. The multiplexer
# goes to the centre of the registers and pins that it clocks, so that the tree starts from there; only
# scan_clk, which runs at 100 MHz in shift mode, travels further.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_fab] getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    if {[lsearch -exact $roots $inst] < 0} {
      lappend roots $inst
    }
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 943 "clk_fab reaches [llength $roots] cells before the tree, not one root multiplexer"
}
set root [lindex $roots 0]
set root_net ""
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq ""} {
  utl::error FLW 944 "the root multiplexer [$root getName] drives no net"
}
set sx 0.0
set sy 0.0
set count 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set load [$iterm getInst]
  lassign [$load getLocation] x y
  set sx [expr {$sx + $x + [[$load getMaster] getWidth] / 2.0}]
  set sy [expr {$sy + $y + [[$load getMaster] getHeight] / 2.0}]
  incr count
}
lassign [$root getLocation] old_x old_y
set x [expr {round($sx / $count - [[$root getMaster] getWidth] / 2.0)}]
set y [expr {round($sy / $count - [[$root getMaster] getHeight] / 2.0)}]
$root setLocation $x $y
$root setPlacementStatus PLACED
detailed_placement
lassign [$root getLocation] new_x new_y
utl::info FLW 945 [format "root multiplexer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, the centre of its %d loads" \
  [$root getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$new_x / double($dbu)}] \
  [expr {$new_y / double($dbu)}] $count]
