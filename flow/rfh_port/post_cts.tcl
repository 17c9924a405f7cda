# constraints again, now that the port budgets can count from the built tree; the mode that the stage
# loaded had no reference pins yet, so it can be replaced
set ::clock_tree_built 1
set_mode func
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(HOOKS)/shift_mode.tcl
estimate_parasitics -placement

# The flow buffers no port under case analysis, but scan_clk and the chain inputs switch in shift mode,
# so each gets an input buffer here.
foreach port {scan_clk scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {
  set name [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_name [get_nets -of_objects [get_ports $port]]] \
    -buffer_name input_$name -net_name ${name}_buffered
}

# scan_en leaves case analysis here and gets its buffer tree
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
