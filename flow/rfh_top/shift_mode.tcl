# shift mode beside the functional one, so that repairs also keep the hold of the chains
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
