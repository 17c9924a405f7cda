# picture of the routed top from its DEF: cells, macros and the signal wires of M4 to M7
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

# display controls act only inside the viewer, which runs here without a window
gui::show {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution $::env(RESOLUTION) $::env(OUT)
  gui::hide
} false
