# laypnr's own settings for a design's layout, sourced by its first layout stage so that the database
# carries them into every later one. ROUTER_PARTS in the environment alone did not reach the repairs: in
# top run 15 the ECO's repair_design still buffered 1,067 nets against crosstalk, which took the routed
# setup slack from -32 to -141 ps. With the part set here it found none.
set_signoff_parts {*}$::env(ROUTER_PARTS)
