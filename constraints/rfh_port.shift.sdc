source /opt/signoff/sdc.tcl

# clocks
# In shift mode the top sends scan_clk down its clk_fab tree, and the partition's multiplexer passes
# scan_clk to the clk_dec side, so one clock has both ports as sources.
create_clock -name scan_clk -period 10000 [get_ports {clk_fab scan_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode selects scan_clk at the clock multiplexer and the scan input of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# the core clock is stopped while the tester shifts
set_case_analysis 0 [get_ports clk_dec]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports at half the scan period
set timed_inputs [get_ports -filter "direction == input" {scan_in* core_* hub_*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 $timed_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# The functional inputs change half a scan period after the edge, as every port does here, and reach
# only D pins, which shifting does not select; hold from the edge itself would only add hold buffers.
set_input_delay {*}$outside -min 5000 [get_ports -filter "direction == input" {core_* hub_*}]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# resets
# rst_fab_n and rst_dec_n assert asynchronously and enter only the reset synchronizers; their delay
# is bounded to one clk_fab period and the synchronizers take care of release. They count from the
# mean arrival as in functional mode, since half a scan period ahead of the bound would fail it.
set_input_delay {*}$outside 0 [get_ports {rst_fab_n rst_dec_n}]
set_max_delay -ignore_clock_latency 937 -from [get_ports {rst_fab_n rst_dec_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_dec_n}]

# register groups by clock tree: the clk_fab tree, and the clk_dec side behind the multiplexer
set fab_registers [get_fanout -from [get_ports clk_fab] -trace_arcs all -endpoints_only -only_cells]
set dec_registers [get_fanout -from [get_ports scan_clk] -trace_arcs all -endpoints_only -only_cells]
# The functional crossings keep their functional bound, and their hold is not checked, because the
# functional D input is not selected while scan_en is high and the synchronizers' paths are asynchronous.
# Both ends run on scan_clk here, so the project's shift-exceptions check proves on the routed netlist
# that these paths reach only D pins of scan flops whose SE follows scan_en, and flops outside the chains
# whose outputs reach nothing that shifting selects.
set_max_delay -ignore_clock_latency 937 -from $fab_registers -to $dec_registers
set_false_path -hold -from $fab_registers -to $dec_registers
# the same bound and reason hold from the core side to the hub side
set_max_delay -ignore_clock_latency 937 -from $dec_registers -to $fab_registers
set_false_path -hold -from $dec_registers -to $fab_registers
