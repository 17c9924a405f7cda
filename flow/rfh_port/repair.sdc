# the functional constraints with scan_en left free, so that repairs after the tree also see the scan links
# between neighbouring flops, which shift mode times on the same trees
source $::env(FLOW_ROOT)/constraints/rfh_port.func.sdc
unset_case_analysis [get_ports scan_en]

# the chain inputs, held by case analysis in functional mode, keep the hold of shift mode at the first
# flop of each chain; shift mode counts them from the mean arrival of all registers, which the clk_fab
# tree holds
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports scan_in*]
