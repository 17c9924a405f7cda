# placed design: constraint, supply and macro checks, slow-corner timing, hand-off files
set design $::env(DESIGN)
set out $::env(OUT)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# constraints
check_setup -verbose > $out/check_setup.txt
set stream [open $out/check_setup.txt]
set text [read $stream]
close $stream
if {[regexp {Warning} $text]} {
  puts $text
  lappend failures "check_setup is not clean"
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are not connected"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getBTerms]] == 0} {
    lappend failures "supply $supply has no grid or no pins"
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is not placed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "placed: [llength $macros] macros"

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $out/setup_ends.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "placed: worst setup slack %.1f ps, tns %.1f ps" [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
report_wns
report_tns

# cells by threshold
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts [format "placed: %d cells, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $cell_area \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# hand-off: DEF, netlist, and a netlist without the scan outputs for the equivalence check
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL*} $out/$design.v
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $out/$design.func.v

if {[llength $failures]} {
  foreach failure $failures {
    puts "placed: FAIL $failure"
  }
  exit 1
}
puts "placed: checks passed"
