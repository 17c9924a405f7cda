source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_fab -period 937 [get_ports clk_fab]
create_clock -name clk_dec -period 1000 [get_ports clk_dec]
set_clock_uncertainty -setup 30 [get_clocks {clk_fab clk_dec}]
set_clock_uncertainty -hold 10 [get_clocks {clk_fab clk_dec}]

# functional mode holds the scan controls low, so the clock multiplexer passes clk_dec and no flop shifts
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# core interface
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set outside [at_mean_arrival clk_dec]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# hub interface
# Each hub_ pin meets a register of the top's port stub placed within 20 um of it. Outside the
# partition an input takes the stub's clock-to-output (about 65 ps at the slow corner), a repeater
# and 20 um of wire (about 35 ps), the 40 ps of clk_fab skew that the top keeps between its
# registers and the partition pins, and 5% derate, about 145 ps; an output takes the wire and
# repeater, the stub's setup (about 30 ps) and the same skew, about 110 ps. Both are rounded up
# to leave the top room for a hold buffer on the pin.
set hub_inputs [get_ports -filter "direction == input" hub_*]
set hub_outputs [get_ports -filter "direction == output" hub_*]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 180 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs
set_output_delay {*}$outside -max 150 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# scan ports
# the scan clock is stopped and the chain inputs are held in functional mode
set_case_analysis 0 [get_ports {scan_clk scan_in*}]
# the chain outputs still follow their last flops, timed against their chain's clock (chain 0 is the clk_dec chain)
set outside [at_mean_arrival clk_dec]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set outside [at_mean_arrival clk_fab]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# resets
set_input_delay {*}[at_mean_arrival clk_fab] 0 [get_ports rst_fab_n]
set_input_delay {*}[at_mean_arrival clk_dec] 0 [get_ports rst_dec_n]
# rst_fab_n and rst_dec_n assert asynchronously and enter only the reset synchronizers; their delay
# is bounded to one clk_fab period and the synchronizers take care of release
set_max_delay -ignore_clock_latency 937 -from [get_ports {rst_fab_n rst_dec_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_dec_n}]

# clock domain crossings
set fab_registers [all_registers -cells -clock clk_fab]
set dec_registers [all_registers -cells -clock clk_dec]
# both asynchronous FIFOs and the reset synchronizers cross here through synchronizers or held data;
# the delay is bounded to one period of clk_fab, the faster clock, and hold is not checked
set_max_delay -ignore_clock_latency 937 -from $fab_registers -to $dec_registers
set_false_path -hold -from $fab_registers -to $dec_registers
# the same bound and reason hold from the core side to the hub side
set_max_delay -ignore_clock_latency 937 -from $dec_registers -to $fab_registers
set_false_path -hold -from $dec_registers -to $fab_registers
