# the functional constraints with scan_en left free, so that repairs after the tree also see the scan links
source $::env(FLOW_ROOT)/constraints/rfh_top.func.sdc
unset_case_analysis [get_ports scan_en]

# the chain inputs keep the hold of shift mode at the first flop of each chain
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports scan_in*]


# hold of the core ports at the fast corner
source $::env(FLOW_ROOT)/flow/rfh_top/core_port_hold.tcl
