# times in ps, capacitances in fF

# clocks
create_clock -name clk_fab -period 937 [get_ports clk_fab]
for {set k 0} {$k < 8} {incr k} {
  create_clock -name clk_dec$k -period 1000 [get_ports clk_dec$k]
}
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk_fab clk_dec*}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: the root multiplexers of clk_fab and pclk pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flip-flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# the scan clock is stopped and the chain inputs are held in functional mode
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports -filter "direction == output" core*]

# Port budgets count from the mean arrival of each clock at its registers. The top's registers sit about
# 550 ps after the clk_fab port, behind the root multiplexer and the tree that also feeds the partitions,
# so a budget counted from the port itself could not be met.
source /opt/signoff/sdc.tcl

# Core ports, straight to the partitions. Every clk_decK register lies inside a partition, which the top
# sees only as its timing view, so the top has no clk_decK register to take a mean arrival from. The
# outside of each core port is a virtual clock at the partition's port registers, as in the partition's
# own constraints: its latency is the clk_decK arrival at the partition's clk_dec pin in this layout, plus
# the partition's mean clk_dec insertion at this corner from its routed layout. make check-core-latency
# fails when the partition's layout and these figures differ by more than 5 ps. Sessions that load several
# corners (the flow's repairs) take the first corner's arrival and the SS figure.
set ::partition_insertion {SS 251.2 TT 185.0 FF 148.5}
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
proc clock_pin_arrival {clock pin} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  set_propagated_clock [get_clocks $clock]
  # in a flat netlist the partition pin is hierarchical: its net's driver stands in
  if {[get_property $pin is_hierarchical]} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output && is_hierarchical == 0"] 0]
  }
  set choices [list {}]
  if {[llength [sta::scenes]] > 1} {
    set choices [lmap scene [sta::scenes] {
      list -scene [expr {[catch {$scene name} name] ? $scene : $name}]
    }]
  }
  set head "($clock ^) r "
  foreach options $choices {
    sta::redirect_string_begin
    catch {report_arrival {*}$options -digits 6 $pin}
    set text [sta::redirect_string_end]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no rising $clock arrival at [get_full_name $pin]"
}

for {set k 0} {$k < 8} {incr k} {
  set pin_arrival [clock_pin_arrival clk_dec$k [get_pins u_port$k/clk_dec]]
  create_clock -name clk_dec${k}_inside -period 1000
  set_clock_latency [expr {$pin_arrival + [dict get $::partition_insertion $corner]}] [get_clocks clk_dec${k}_inside]
  set_clock_uncertainty -setup 30 [get_clocks clk_dec${k}_inside]
  set_clock_uncertainty -hold 10 [get_clocks clk_dec${k}_inside]
  set core_inputs [get_ports "core${k}_req_valid core${k}_req_data* core${k}_pix_ready"]
  set core_outputs [get_ports "core${k}_req_ready core${k}_pix_valid core${k}_pix_data* core${k}_pix_row* core${k}_pix_tag* core${k}_pix_last core${k}_pix_error"]
  set_input_delay -clock clk_dec${k}_inside -max 400 $core_inputs
  set_input_delay -clock clk_dec${k}_inside -min 0 $core_inputs
  set_output_delay -clock clk_dec${k}_inside -max 400 $core_outputs
  set_output_delay -clock clk_dec${k}_inside -min 0 $core_outputs
}

# axi and completion ports
set fabric_clock [at_mean_arrival clk_fab]
set fabric_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast cmp_valid cmp_slot* cmp_row* cmp_gen*}]
set fabric_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready cmp_ready}]
set_input_delay {*}$fabric_clock -max 500 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 500 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# apb ports
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan outputs follow the last flop of their chain (chain 4k of partition k is its clk_dec chain). They are
# sampled only in shift mode, and the east partitions' chains cross the whole die to the west edge, so in
# functional mode they are held to one period less 100 ps.
for {set k 0} {$k < 8} {incr k} {
  set_output_delay -clock clk_dec${k}_inside -max 100 [get_ports "scan_out\[[expr {4 * $k}]\]"]
  set_output_delay -clock clk_dec${k}_inside -min 0 [get_ports "scan_out\[[expr {4 * $k}]\]"]
}
set fabric_chains {}
for {set bit 0} {$bit < 40} {incr bit} {
  if {$bit >= 32 || $bit % 4 != 0} {
    lappend fabric_chains "scan_out\[$bit\]"
  }
}
set_output_delay {*}$fabric_clock -max 100 [get_ports $fabric_chains]
set_output_delay {*}$fabric_clock -min 0 [get_ports $fabric_chains]

# resets
# Every reset asserts asynchronously and is released through a synchronizer in its own domain (the
# partitions take rst_fab_n and their rst_decK_n raw), so its delay is bounded to one clk_fab period. The
# bound is on the reset's own wire and buffers, so its input delay counts from the clock edge and not
# from the tree.
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_input_delay -clock pclk 0 [get_ports presetn]
for {set k 0} {$k < 8} {incr k} {
  set_input_delay -clock clk_dec$k 0 [get_ports rst_dec${k}_n]
}
set_max_delay -ignore_clock_latency 937 -from [get_ports {rst_fab_n rst_dec*_n presetn}]
set_false_path -hold -from [get_ports {rst_fab_n rst_dec*_n presetn}]

# apb bridge
set apb_registers [all_registers -cells -clock pclk]
set fabric_registers [all_registers -cells -clock clk_fab]
# The request and the held write, word and data cross to clk_fab, where the data are taken only once the
# synchronized request has risen: bounded to one clk_fab period, the faster clock, and hold not checked.
set_max_delay -ignore_clock_latency 937 -from $apb_registers -to $fabric_registers
set_false_path -hold -from $apb_registers -to $fabric_registers
# The acknowledge, the fabric's up flag and the interrupt level cross to pclk through synchronizers, and
# the read data are held while the acknowledge is high: the same bound, and hold not checked.
set_max_delay -ignore_clock_latency 937 -from $fabric_registers -to $apb_registers
set_false_path -hold -from $fabric_registers -to $apb_registers
