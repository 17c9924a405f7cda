# Shift constraints for the repairs after the tree. The partitions' core outputs leave on the clk_dec side,
# which the partitions' views time from the clk_decK pins, some 550 ps ahead of the mean arrival of scan_clk
# at the top's registers; the repairs leave their hold, which only flat timing can judge, since there the
# clk_dec side hangs on each partition's scan_clk pin.
source $::env(FLOW_ROOT)/constraints/rfh_top.shift.sdc
set_false_path -hold -to [get_ports {core*_pix_* core*_req_ready}]
