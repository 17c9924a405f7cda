# picture of the ECO's routed top around one header bank's new gate: cells, the wires of M2 and M3, the gate
# and its nets highlighted
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_64x28 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the gate of bank 0 with a margin of 6 um
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate [$block findInst eco1_line_live_0]
if {$gate eq "NULL"} {
  puts "picture: FAIL no gate eco1_line_live_0 in the DEF"
  exit 1
}
set box [$gate getBBox]
set margin [expr {6 * $dbu}]
set area [list [expr {double([$box xMin] - $margin) / $dbu}] [expr {double([$box yMin] - $margin) / $dbu}] \
  [expr {double([$box xMax] + $margin) / $dbu}] [expr {double([$box yMax] + $margin) / $dbu}]]
puts "picture: area $area um"

gui::show {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::highlight_inst [$gate getName] 0
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
  save_image -area $area -resolution $::env(RESOLUTION) $::env(OUT)
  gui::hide
} false
