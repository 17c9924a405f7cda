# Repair of the last setup and hold misses on the routed top, from extracted parasitics: the cells change
# in place, and only their nets are routed again.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

set_opt_config -close_reachable 1 -area_per_period 10
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold by a buffer in front of each end that misses, since repair_timing -hold on this database put in
# thousands of buffers for four ends.
set hold_ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 2 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    dict set hold_ends [get_full_name $pin] $pin
  }
}
if {[dict size $hold_ends] > 100} {
  error "eco: [dict size $hold_ends] ends miss hold, more than an ECO should mend"
}
set count 0
dict for {name pin} $hold_ends {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}
puts "eco: $count hold buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
global_connect
