# the functional constraints with scan_en left free, so that repairs after the tree also see the scan links
source $::env(FLOW_ROOT)/constraints/rfh_top.func.sdc
unset_case_analysis [get_ports scan_en]

# the chain inputs keep the hold of shift mode at the first flop of each chain
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports scan_in*]

# The outputs that the partitions' clk_dec registers drive (core outputs and the clk_dec chains' scan
# outputs) count from the clk_decK pin in the constraints, since the top has no register of its own on
# clk_decK; the partition's view then puts its whole clk_dec insertion into the path, and the repairs
# chased misses that they could not mend (run 4: core7_req_ready at -141 ps, and the whole setup repair
# was taken back). For the repairs alone, these outputs count from the partitions' own registers, at the
# mean clk_dec arrival of the partition's routed report at the fast corner, the earlier one, so that the
# slow corner's setup keeps the difference as margin. The committed constraints, which sign-off and the
# routed report read, are unchanged.
set report_lines [split [read [set channel [open $::env(FLOW_ROOT)/build/rfh_port/final/report.log]]] \n]
close $channel
set inside ""
foreach line $report_lines {
  if {[regexp {^routed: func fast clock clk_dec: .* insertion mean ([0-9.]+) ps} $line -> inside]} {
    break
  }
}
if {$inside eq ""} {
  error "repair.sdc: no fast-corner clk_dec insertion in the partition's routed report"
}
puts "repair.sdc: partition outputs on clk_dec count from $inside ps after the clk_decK pins"
for {set k 0} {$k < 8} {incr k} {
  set outputs [get_ports "core${k}_req_ready core${k}_pix_valid core${k}_pix_data* core${k}_pix_row* core${k}_pix_tag* core${k}_pix_last core${k}_pix_error"]
  set chain [get_ports "scan_out\[[expr {4 * $k}]\]"]
  unset_output_delay -clock clk_dec$k [concat $outputs $chain]
  create_clock -name clk_dec${k}_inside -period 1000
  set_clock_latency $inside [get_clocks clk_dec${k}_inside]
  set_clock_uncertainty -setup 30 [get_clocks clk_dec${k}_inside]
  set_clock_uncertainty -hold 10 [get_clocks clk_dec${k}_inside]
  set_output_delay -clock clk_dec${k}_inside -max 400 $outputs
  set_output_delay -clock clk_dec${k}_inside -min 0 $outputs
  set_output_delay -clock clk_dec${k}_inside -max 100 $chain
  set_output_delay -clock clk_dec${k}_inside -min 0 $chain
}
