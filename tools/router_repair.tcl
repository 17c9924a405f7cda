# laypnr's repair settings for the top, sourced by its repair hooks through ROUTER_REPAIR. Run 5's repairs
# stopped at the die-wide payload arbitration (-317 ps after placement, over 10% of the period) and took
# their steps back, which left the reachable ends unrepaired too (RSZ-9960, RSZ-9945). The core has 2.7
# times the cells' area free, so area buys period at a higher price than the default (RSZ-9933).
set_opt_config -close_reachable 1 -area_per_period 10
