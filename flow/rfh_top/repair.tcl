# Setup repair against ideal clocks, after global placement and again after the slew and load repair, whose
# buffers on long wires know nothing of timing; the tree, hold and later repairs follow in their stages.
source $::env(HOOKS)/release.tcl
# repair settings of the router
source $::env(ROUTER_REPAIR)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(HOOKS)/release.tcl
