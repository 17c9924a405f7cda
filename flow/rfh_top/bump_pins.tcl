# supply pins at the bump sites: a 16 um piece of the M9 strap under each bump, at the places that
# bumps.py gives the sign-off configuration (VDD on every fifth VDD strap and every 50 um along it, VSS
# 25 um east and north of each)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M9]
set pitch 50.0
set pad 16.0

set straps [dict create VDD {} VSS {}]
set low -1e9
set high 1e9
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box getDX] >= [$box getDY]} {
        continue
      }
      dict lappend straps $name [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box getDX] / double($dbu)}]]
      set low [expr {max($low, [$box yMin] / double($dbu))}]
      set high [expr {min($high, [$box yMax] / double($dbu))}]
    }
  }
}
if {![llength [dict get $straps VDD]] || ![llength [dict get $straps VSS]]} {
  utl::error FLW 941 "bump pins: no M9 straps of VDD and VSS"
}
set low [expr {$low + $pad / 2 + 1.0}]
set high [expr {$high - $pad / 2 - 1.0}]

proc strap_at {straps name x} {
  foreach strap [dict get $straps $name] {
    if {abs([lindex $strap 0] - $x) < 0.01} {
      return $strap
    }
  }
  return ""
}

proc add_bump {block layer dbu name strap y pad} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  lassign $strap x width
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  odb::dbBox_create $pin $layer [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
    [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]
}

set vdd_x [lsort -real -unique [lmap strap [dict get $straps VDD] { lindex $strap 0 }]]
set first ""
foreach x $vdd_x {
  if {$x >= $pad} {
    set first $x
    break
  }
}
set count [dict create VDD 0 VSS 0]
for {set x $first} {$x <= [lindex $vdd_x end] + 0.01} {set x [expr {$x + $pitch}]} {
  for {set y $low} {$y <= $high} {set y [expr {$y + $pitch}]} {
    set strap [strap_at $straps VDD $x]
    if {$strap ne ""} {
      add_bump $block $layer $dbu VDD $strap $y $pad
      dict incr count VDD
    }
    set strap [strap_at $straps VSS [expr {$x + $pitch / 2}]]
    if {$strap ne "" && $y + $pitch / 2 <= $high} {
      add_bump $block $layer $dbu VSS $strap [expr {$y + $pitch / 2}] $pad
      dict incr count VSS
    }
  }
}
utl::info FLW 942 "bump pins: [dict get $count VDD] on VDD and [dict get $count VSS] on VSS, on M9"
