# times in ps, capacitances in fF

# clocks
# The partitions shift their core side on scan_clk through their own clk_dec multiplexers, which their
# abstracts do not show: their core_ pins are timed against clk_dec, so each clk_decK port carries a
# stand-in of scan_clk (scan_clk_decK), whose source latency is set below.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
for {set k 0} {$k < 8} {incr k} {
  create_clock -name scan_clk_dec$k -period 10000 [get_ports clk_dec$k]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 10 [get_clocks scan_clk*]

# shift mode: the root multiplexers of clk_fab and pclk pass scan_clk to every register of the top and to the partitions' clk_fab pins
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# the functional clocks of the top are stopped in shift mode, where the root multiplexers do not select them
set_case_analysis 0 [get_ports {clk_fab pclk}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' views time their core side from the clk_dec pin, while in shift mode that side runs on the
# partition's scan_clk pin, which a gate beside its clk_fab pin feeds from the clk_fab tree. Each clk_decK
# port therefore carries scan_clk late by the difference of the two pins' arrivals in this layout, so that
# a view sees its clk_dec pin at the arrival of its scan_clk pin. Before the tree both are 0.
proc clock_pin_arrival {clock pin} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  set_propagated_clock [get_clocks $clock]
  # in a flat netlist the partition pin is hierarchical: its net's driver stands in
  if {[get_property $pin is_hierarchical]} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output && is_hierarchical == 0"] 0]
  }
  # A session that reads these constraints once for each corner names the corner's scene in
  # ::arrival_scene. Sessions that load several corners in one mode take the fast corner's arrivals, since
  # the fast corner binds the hold of the core ports in shift mode.
  set choices [list {}]
  if {[info exists ::arrival_scene]} {
    set choices [list [list -scene $::arrival_scene]]
  } elseif {[llength [sta::scenes]] > 1} {
    set names [lmap scene [sta::scenes] {expr {[catch {$scene name} name] ? $scene : $name}}]
    set choices [lmap name [concat [lsearch -all -inline $names *fast*] [lsearch -all -inline -not $names *fast*]] {
      list -scene $name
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
  set scan_pin [clock_pin_arrival scan_clk [get_pins u_port$k/scan_clk]]
  set core_pin [clock_pin_arrival scan_clk_dec$k [get_pins u_port$k/clk_dec]]
  set_clock_latency -source [expr {$scan_pin - $core_pin}] [get_clocks scan_clk_dec$k]
}

# Every port is held to half the scan period, counted from the mean arrival of scan_clk at the registers
# that it serves. The top's own ports count from the top's registers.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set reset_ports [get_ports {rst_fab_n rst_dec*_n presetn}]
set shifted_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp {^(clk_fab|clk_dec\d|pclk|scan_clk|scan_mode|scan_en|rst_fab_n|rst_dec\d_n|presetn|core\d_.*)$} $name]} {
    lappend shifted_inputs $port
  }
}
set top_outputs [get_ports -filter "direction == output" {axi_* cmp_* apb_* scan_out*}]
set_input_delay {*}$scan_clock -max 5000 $shifted_inputs
set_input_delay {*}$scan_clock -min 0 $shifted_inputs
set_output_delay {*}$scan_clock -max 5000 $top_outputs
set_output_delay {*}$scan_clock -min 0 $top_outputs

# Core ports, as in functional mode, count from the partitions' core-side registers: each against a virtual
# clock whose latency is scan_clk_decK's arrival at the partition's clk_dec pin plus the partition's mean
# clk_dec insertion at this corner, the figures of the functional constraints (make check-core-latency).
# Counted from the top's registers, which shift ahead of the partitions' core side, they asked the layout
# for a hold margin at the core inputs that functional setup could not give (run 18c: -20.4 ps at FF).
set ::partition_insertion {SS 251.2 TT 185.0 FF 148.5}
if {[info exists ::arrival_scene]} {
  set corner [expr {[string match *fast* $::arrival_scene] ? "FF" : "SS"}]
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} else {
  set corner [expr {[llength [sta::scenes]] > 1 ? "FF" : "SS"}]
}
for {set k 0} {$k < 8} {incr k} {
  set pin_arrival [clock_pin_arrival scan_clk_dec$k [get_pins u_port$k/clk_dec]]
  create_clock -name scan_clk_dec${k}_inside -period 10000
  set_clock_latency [expr {$pin_arrival + [dict get $::partition_insertion $corner]}] [get_clocks scan_clk_dec${k}_inside]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk_dec${k}_inside]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk_dec${k}_inside]
  set core_inputs [get_ports "core${k}_req_valid core${k}_req_data* core${k}_pix_ready"]
  set core_outputs [get_ports "core${k}_req_ready core${k}_pix_valid core${k}_pix_data* core${k}_pix_row* core${k}_pix_tag* core${k}_pix_last core${k}_pix_error"]
  set_input_delay -clock scan_clk_dec${k}_inside -max 5000 $core_inputs
  set_input_delay -clock scan_clk_dec${k}_inside -min 0 $core_inputs
  set_output_delay -clock scan_clk_dec${k}_inside -max 5000 $core_outputs
  set_output_delay -clock scan_clk_dec${k}_inside -min 0 $core_outputs
}

# resets
# Every reset asserts asynchronously and is released through a synchronizer, in shift mode as in
# functional mode, so its delay is bounded to one clk_fab period. The bound is on the reset's own wire and
# buffers, so its input delay counts from the clock edge and not from the tree, which reaches the top's
# registers about 700 ps after the port in shift mode.
set_input_delay -clock scan_clk 0 $reset_ports
set_max_delay -ignore_clock_latency 937 -from $reset_ports
set_false_path -hold -from $reset_ports

# apb bridge
# In shift mode both sides of the bridge run on scan_clk, the pclk side through its short tree and the
# fabric side through the long clk_fab tree. The groups are the pclk side's registers by name, and every
# other edge-triggered register of the top; only their functional D pins are excepted, so the chains keep
# their hold checks. The lockup latches belong to neither group, since a latch's D pin is a scan link.
set apb_pattern {u_apb_bridge\.((request|pready_register|held_write)(\$|$)|(prdata|held_word|held_data)\\?\[|u_(apb_reset|acknowledge_sync|fabric_up_sync|irq_sync)\.)}
set apb_registers {}
set fabric_registers {}
foreach register [all_registers -cells -edge_triggered] {
  if {[regexp $apb_pattern [get_full_name $register]]} {
    lappend apb_registers $register
  } else {
    lappend fabric_registers $register
  }
}
set apb_data [get_pins -of_objects $apb_registers -filter "name == D"]
set fabric_data [get_pins -of_objects $fabric_registers -filter "name == D"]
# The request and the held write, word and data cross to the fabric side, which takes the data only once
# the synchronized request has risen: bounded to one clk_fab period, and hold not checked. In shift mode
# every scan flip-flop takes its scan input, so a hold miss at these D pins is never captured. make
# rfh_top-shift-exceptions proves on the routed netlist that these paths end only at D pins of scan
# flip-flops whose SE follows scan_en, or at the request synchronizer, which is in no chain and feeds only
# such D pins.
set_max_delay -ignore_clock_latency 937 -from $apb_registers -to $fabric_data
set_false_path -hold -from $apb_registers -to $fabric_data
# The acknowledge, the fabric's up flag and the interrupt level cross to the pclk side through
# synchronizers, and the read data are held while the acknowledge is high: the same bound, and hold not
# checked. make rfh_top-shift-exceptions proves that these paths end only at D pins of scan flip-flops
# whose SE follows scan_en, or at the acknowledge, up-flag and interrupt synchronizers, which are in no
# chain and feed only such D pins and the apb_irq port.
set_max_delay -ignore_clock_latency 937 -from $fabric_registers -to $apb_data
set_false_path -hold -from $fabric_registers -to $apb_data
