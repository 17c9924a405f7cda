export DESIGN_NAME = rfh_port
export DESIGN_NICKNAME = rfh_port
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export HOOKS = $(FLOW_ROOT)/flow/rfh_port

# libraries and corner
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(FLOW_ROOT)/constraints/rfh_port.func.sdc

# floorplan
export CORE_TARGET_UTILIZATION = 62
export CORE_MARGIN_ROWS = 4
export PLACED_CELL_AREA = 3262
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# power grid
export PDN_TCL = $(HOOKS)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# scan
export SCAN_CHAINS = 4
export SCAN_CHAIN_LENGTH_MAX = 1900
