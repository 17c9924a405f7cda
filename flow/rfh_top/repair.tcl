# Setup repair against ideal clocks, after global placement and again after the slew and load repair, whose
# buffers on long wires know nothing of timing; the tree, hold and later repairs follow in their stages.
source $::env(HOOKS)/release.tcl
# Repair settings, stored in the database for the later stages. Run 5's repairs stopped at the die-wide
# payload arbitration (-317 ps after placement, over 10% of the period) and took their steps back, which
# left the reachable ends unrepaired too (RSZ-9960, RSZ-9945); the core has 2.7 times the cells' area free,
# so area buys period at a higher price than the default (RSZ-9933).
set_opt_config -close_reachable 1 -area_per_period 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(HOOKS)/release.tcl
