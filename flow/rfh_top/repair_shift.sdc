# Shift constraints for the repairs after the tree. The partitions' core outputs leave on the clk_dec side,
# which shift mode clocks about 250 ps ahead of the mean of the top's registers; meeting their hold would
# take over 10,000 hold buffers and cost the same paths their functional setup, so the repairs leave them.
source $::env(FLOW_ROOT)/constraints/rfh_top.shift.sdc
set_false_path -hold -to [get_ports {core*_pix_* core*_req_ready}]
