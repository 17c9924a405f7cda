# feed points of the partition's supplies as the top feeds them: where the top's M7 straps cross the
# partition's M6 straps, which are its supply pins. Prints the [power] section of the sign-off
# configuration.
# The top's M7 straps are 0.544 um wide at a pitch of 10.8 um, VDD at an offset of 2.7 um and VSS
# 5.4 um east of it; the phase against the partition is taken as that of a partition at the top's core
# origin.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]

set pitch 10.8
set offsets {VDD 2.7 VSS 8.1}
set strap_width 0.544

puts "\[power\]"
foreach supply {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set rows [lsort -real -unique $rows]
  if {![llength $rows]} {
    error "power_sources: $supply has no M6 strap"
  }
  # one line for each M7 strap of the top
  set lines {}
  set count 0
  for {set x [expr {[dict get $offsets $supply] + $strap_width / 2.0}]} {$x < $width} {set x [expr {$x + $pitch}]} {
    set points {}
    foreach y $rows {
      lappend points [format {["M6", %.3f, %.3f]} $x $y]
      incr count
    }
    lappend lines "  [join $points {, }],"
  }
  puts "sources.$supply = \["
  puts [join $lines \n]
  puts "\]"
  puts stderr "power_sources: $supply $count points on [llength $rows] M6 straps"
}
