# Clock gates whose registers lie far apart are split before the tree, one copy of the gate for each group of
# nearby registers. A frame-table slot gate drove 108 registers along the whole 250 um of the table, and the
# tree builder hung a subtree of three to five levels with long wires under each gate; those branches came out
# up to 35 ps later than the rest once routed (top run 18j: the latest 121 registers, all behind the gates of
# slots 13, 14 and 31 and one header stub entry). A copy of the gate beside each group leaves the long wires to
# the tree that is balanced above the gates. Each copy takes the original gate's enable, test enable and clock.
set gate_split_span 120.0
set gate_split_smallest 12

proc gate_split_groups {sinks span smallest} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2 * $smallest} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $smallest] \
    [gate_split_groups [lrange $sorted $half end] $span $smallest]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_gates 0
set split_copies 0
set kept_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set clock_in [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  # the shift-clock gates are off the clock net at this point and are joined after the tree
  if {[$clock_in getNet] eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set net [$gated getNet]
  set sinks {}
  set plain 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $gated} {
      continue
    }
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$load getMaster] getName]]} {
      set plain 0
      break
    }
    lassign [$load getLocation] x y
    set x [expr {($x + [[$load getMaster] getWidth] / 2.0) / $dbu}]
    set y [expr {($y + [[$load getMaster] getHeight] / 2.0) / $dbu}]
    lappend sinks [list $iterm $x $y]
  }
  if {!$plain} {
    lappend kept_gates [$inst getName]
    continue
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [gate_split_groups $sinks $gate_split_span $gate_split_smallest]
  if {[llength $groups] == 1} {
    continue
  }
  set number 0
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    if {$number == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_part$number"]
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        [$gate findITerm $name] connect [$iterm getNet]
      }
      set part_net [odb::dbNet_create $block "[$net getName]_part$number"]
      $part_net setSigType [$net getSigType]
      [$gate findITerm GCLK] connect $part_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr split_copies
    }
    $gate setLocation [expr {round(($cx - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
      [expr {round(($cy - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
    $gate setPlacementStatus PLACED
    incr number
  }
  incr split_gates
}
global_connect
detailed_placement
utl::info FLW 941 "$split_gates clock gates split into $split_copies more copies beside their register groups"
if {[llength $kept_gates]} {
  utl::info FLW 942 "[llength $kept_gates] clock gates drive more than register clock pins and stay whole"
}
