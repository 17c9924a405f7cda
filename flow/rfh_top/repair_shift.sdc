# shift constraints for the repairs after the tree
source $::env(FLOW_ROOT)/constraints/rfh_top.shift.sdc

# As in functional mode (repair.sdc), the partitions' core ports count from the partitions' own registers
# for the repairs alone, so that no core input is padded for a hold that counts from the clk_decK pin.
set report_lines [split [read [set channel [open $::env(FLOW_ROOT)/build/rfh_port/final/report.log]]] \n]
close $channel
set inside ""
foreach line $report_lines {
  if {[regexp {^routed: func slow clock clk_dec: .* insertion mean ([0-9.]+) ps} $line -> inside]} {
    break
  }
}
if {$inside eq ""} {
  error "repair_shift.sdc: no slow-corner clk_dec insertion in the partition's routed report"
}
set inputs [get_ports {core*_req_valid core*_req_data* core*_pix_ready}]
unset_input_delay -clock scan_clk_dec $inputs
create_clock -name scan_clk_dec_inside -period 10000
set_clock_latency $inside [get_clocks scan_clk_dec_inside]
set_clock_uncertainty -setup 300 [get_clocks scan_clk_dec_inside]
set_clock_uncertainty -hold 10 [get_clocks scan_clk_dec_inside]
set_input_delay -clock scan_clk_dec_inside -max 5000 $inputs
set_input_delay -clock scan_clk_dec_inside -min 0 $inputs
