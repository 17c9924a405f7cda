# the shift-clock gates join the tree before any constraints are read, since shift mode times through them
source $::env(HOOKS)/shift_clocks.tcl

# constraints again, now that the port budgets can count from the built tree
set ::clock_tree_built 1
set_mode func
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(HOOKS)/shift_mode.tcl
estimate_parasitics -placement

source $::env(HOOKS)/sram_clocks.tcl
source $::env(HOOKS)/scan_order.tcl
estimate_parasitics -placement

# The flow buffers no port under case analysis, but scan_clk and the chain inputs switch in shift mode,
# so each gets an input buffer here.
set scan_ports [list scan_clk]
for {set bit 0} {$bit < 40} {incr bit} {
  lappend scan_ports "scan_in\[$bit\]"
}
foreach port $scan_ports {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {$net eq ""} {
    continue
  }
  set name [string map {[ _ ] {}} $port]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_name $net] -buffer_name input_$name -net_name ${name}_buffered
}

# scan_clk is a clock only in shift mode, where no tree was built: its long wires to the root
# multiplexers and the partitions get their buffers there
foreach mode {shift_slow shift_fast} {
  set_mode $mode
  repair_clock_nets
}
set_mode func

# scan_en leaves case analysis here and gets its buffer tree; the repair settings of placement again
source $::env(ROUTER_REPAIR)
repair_design_helper
repair_timing_helper
# The scan links' hold buffers take most of the repair's default share of buffers, and in run 16 the hold
# repair stopped at that share with 21 ends short of hold by up to 27 ps (RSZ-0508), in run 18 before the
# chains followed the tree with 1,582 ends short by up to 26 ps.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
