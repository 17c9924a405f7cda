# Shift mode beside the functional one, so that repairs also keep the hold of the chains. Each corner is a
# mode of its own: the shift constraints set the scan_clk_decK latencies from the arrivals of one corner,
# and with both corners in one mode the slow corner timed the partitions' core outputs against the fast
# corner's latencies (run 18: 1,280 of them short of hold by up to 60 ps at SS).
foreach {mode libraries} [list shift_slow $::env(SLOW_LIB_FILES) shift_fast $::env(FAST_LIB_FILES)] {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
  set ::arrival_scene $mode
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
}
unset ::arrival_scene
set_mode func
