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
export CORE_TARGET_UTILIZATION = 64
export CORE_MARGIN_ROWS = 4
export PLACED_AREA_FACTOR = 1.19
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
export SCAN_CHAIN_LENGTH_MAX = 2600

# timing corners from the clock tree on, both with every threshold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(HOOKS)/parasitics.tcl

# clock tree
# the tree's skew bound comes with the router's settings (ROUTER_CTS_ARGS)
export CTS_ARGS = -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export REPAIR_SDC_FILE = $(HOOKS)/repair.sdc
export SHIFT_SDC_FILE = $(FLOW_ROOT)/constraints/rfh_port.shift.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# fill and final report
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
