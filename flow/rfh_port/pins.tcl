# pins: the core interface on the outer long edge, the hub interface on the inner one
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# The outer edge is the north edge in the partition's own frame; the top mirrors the south row.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

set middle_outer [concat [port_names clk_dec] [port_names rst_dec_n]]
set middle_inner [concat [port_names clk_fab] [port_names rst_fab_n] [port_names scan_*]]
set middle_low [format %.3f [expr {$width / 2.0 - 4.0}]]
set middle_high [format %.3f [expr {$width / 2.0 + 4.0}]]

set_io_pin_constraint -pin_names $middle_outer -region top:$middle_low-$middle_high
set_io_pin_constraint -pin_names $middle_inner -region bottom:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names core_*] -region top:*
set_io_pin_constraint -pin_names [port_names hub_*] -region bottom:*

# signals end on M5, the partition's top routing layer
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
