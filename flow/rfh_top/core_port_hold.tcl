# Repairs and reports load both corners in one session, where each core-port clock has one latency, that
# of the slow corner. The hold checks, which the fast corner binds, are moved to the fast corner's latency
# by the min delays, so that the repairs neither pad the core outputs nor leave the core inputs short. The
# clk_dec chain outputs keep their min delay of 0, since a min delay over the max one is not timed as set.
proc scene_arrival {clock pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "core_port_hold: no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2}
}
for {set k 0} {$k < 8} {incr k} {
  set pin [get_pins u_port$k/clk_dec]
  set slow [expr {[scene_arrival clk_dec$k $pin slow] + [dict get $::partition_insertion SS]}]
  set fast [expr {[scene_arrival clk_dec$k $pin fast] + [dict get $::partition_insertion FF]}]
  set offset [expr {$fast - $slow}]
  set_input_delay -clock clk_dec${k}_inside -min $offset [get_ports "core${k}_req_valid core${k}_req_data* core${k}_pix_ready"]
  set_output_delay -clock clk_dec${k}_inside -min [expr {-$offset}] [get_ports "core${k}_req_ready core${k}_pix_valid core${k}_pix_data* core${k}_pix_row* core${k}_pix_tag* core${k}_pix_last core${k}_pix_error"]
  puts [format "core_port_hold: core ports of partition %d, hold at the fast corner's latency, %.1f ps from the slow one's" $k $offset]
}
