# the functional constraints with scan_en left free, so that repairs after the tree also see the scan links
source $::env(FLOW_ROOT)/constraints/rfh_top.func.sdc
unset_case_analysis [get_ports scan_en]

# the chain inputs keep the hold of shift mode at the first flop of each chain
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports scan_in*]

# The partitions' core ports and clk_dec chain outputs count from the clk_decK pin in the constraints, since
# the top has no register of its own on clk_decK; the partition's view then puts its whole clk_dec insertion
# into these paths. The repairs chased output misses that they could not mend (run 4: core7_req_ready at
# -141 ps), and padded every core input with about 330 ps of hold buffers, which flat timing of run 9 found
# 189 to 230 ps late for setup, counted from the partitions' registers as the integration notes align the
# cores. For the repairs alone, these ports count from the partitions' own registers, at the mean clk_dec
# arrival of the partition's routed report at the slow corner; one latency serves both corners, and at the
# fast corner the outputs' hold then keeps about 6 ps. The committed constraints are unchanged.
set report_lines [split [read [set channel [open $::env(FLOW_ROOT)/build/rfh_port/final/report.log]]] \n]
close $channel
set inside ""
foreach line $report_lines {
  if {[regexp {^routed: func slow clock clk_dec: .* insertion mean ([0-9.]+) ps} $line -> inside]} {
    break
  }
}
if {$inside eq ""} {
  error "repair.sdc: no slow-corner clk_dec insertion in the partition's routed report"
}
puts "repair.sdc: partition core ports count from $inside ps after the clk_decK pins"
for {set k 0} {$k < 8} {incr k} {
  set outputs [get_ports "core${k}_req_ready core${k}_pix_valid core${k}_pix_data* core${k}_pix_row* core${k}_pix_tag* core${k}_pix_last core${k}_pix_error"]
  set inputs [get_ports "core${k}_req_valid core${k}_req_data* core${k}_pix_ready"]
  set chain [get_ports "scan_out\[[expr {4 * $k}]\]"]
  unset_output_delay -clock clk_dec$k [concat $outputs $chain]
  unset_input_delay -clock clk_dec$k $inputs
  create_clock -name clk_dec${k}_inside -period 1000
  set_clock_latency $inside [get_clocks clk_dec${k}_inside]
  set_clock_uncertainty -setup 30 [get_clocks clk_dec${k}_inside]
  set_clock_uncertainty -hold 10 [get_clocks clk_dec${k}_inside]
  set_input_delay -clock clk_dec${k}_inside -max 400 $inputs
  set_input_delay -clock clk_dec${k}_inside -min 0 $inputs
  set_output_delay -clock clk_dec${k}_inside -max 400 $outputs
  set_output_delay -clock clk_dec${k}_inside -min 0 $outputs
  set_output_delay -clock clk_dec${k}_inside -max 100 $chain
  set_output_delay -clock clk_dec${k}_inside -min 0 $chain
}
