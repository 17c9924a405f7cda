include = ["signoff/rfh_top_eco1.limits.toml", "signoff/rfh_top.common.toml"]
design = "build/rfh_top_eco1/design.json"
# the top's checks read eight partitions beside some 90,000 cells of its own
patience = 3

[vars]
final = "build/rfh_top_eco1/final"

# the ECO's layout, and the patched RTL synthesized again as the reference for equivalence
[files]
synth = "$final/rfh_top.synth.v"
def = "$final/rfh_top.def"
gds = "$final/rfh_top.gds"

[frozen]
start = "build/rfh_top/final/rfh_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed top of release 1.3: the new cells take free sites beside their banks' logic, so that no start cell moves and the ports, pins, outline and clock tree stay as they were"

# the ECO's own targets, derived in the specification (section Functional ECO 1)
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
