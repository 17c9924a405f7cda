# gatesyn script: slow-corner synthesis of one design for the layout flow
# words: top netlist stages_dir sdc files..
lassign $argv top netlist stages sdc
set sources [lrange $argv 4 end]

set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE) {*}$::env(SLOW_LIBS)
# macros' views come last, since the first library gives the units
if {[info exists ::env(EXTRA_LIBS)] && $::env(EXTRA_LIBS) ne ""} {
  read_liberty {*}$::env(EXTRA_LIBS)
}
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_port_buffer -none
set_design_rules -same_polarity -keep_tap_names

# registers pair by name with the RTL so that the equivalence and rtl checks can follow them
set_register_policy keep
set_keep_registers

set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the flow is laid out by OpenROAD's stock scripts, which build longer wires and deeper trees
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

synthesize -stages $stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
stat > [file rootname $netlist].stat.txt
write_netlist $netlist
