export DESIGN_NAME = rfh_top
export DESIGN_NICKNAME = rfh_top
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export HOOKS = $(FLOW_ROOT)/flow/rfh_top

# libraries and corner: the partition's abstract and the kit's SRAM views beside the cells
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(FLOW_ROOT)/constraints/rfh_top.func.sdc
export PORT_VIEWS ?= $(FLOW_ROOT)/build/rfh_port/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PORT_VIEWS)/rfh_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PORT_VIEWS)/rfh_port_slow.lib

# Outline from the partition's size: four partitions and three channels across, two rows and the spine
# up, and a margin for the pins. The spine holds the 84 um SRAM band with a strip of about 20 um on each side:
# the stub registers take 10 um of each, and the rest carries the header buses that cross the inner data
# columns, which global routing of run 4 overflowed at 13 and 15 um (runs/rfh_top_r5_spine.rst). The added
# 10.8 um is one M6 strap pitch, so the grid keeps its offsets.
# channels at 46 track pitches (184 sites), the widest under the specification's 10 um that keeps every
# partition's pins on the same track offset
export FLOOR_CHANNEL = 9.936
export FLOOR_SPINE = 155.25
export FLOOR_MARGIN = 2.16
# place_macro puts each partition's pins on tracks, which moves it up to a pitch east: the core keeps
# that much room beyond the east column
FLOOR_SNAP = 0.216
PORT_SIZE := $(shell awk '/^MACRO rfh_port/ {inside = 1} inside && $$1 == "SIZE" {print $$2, $$4; exit}' $(PORT_VIEWS)/rfh_port.lef)
CORE_SIZE := $(shell echo $(PORT_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + 3 * $(FLOOR_CHANNEL) + $(FLOOR_SNAP), 2 * $$2 + $(FLOOR_SPINE)}')
export CORE_AREA = $(shell echo $(CORE_SIZE) | awk '{printf "%.3f %.3f %.3f %.3f", $(FLOOR_MARGIN), $(FLOOR_MARGIN), $(FLOOR_MARGIN) + $$1, $(FLOOR_MARGIN) + $$2}')
export DIE_AREA = $(shell echo $(CORE_SIZE) | awk '{printf "0 0 %.3f %.3f", 2 * $(FLOOR_MARGIN) + $$1, 2 * $(FLOOR_MARGIN) + $$2}')
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# timing corners from the floorplan on, each with the macros' views
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_VIEWS)/rfh_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PORT_VIEWS)/rfh_port_fast.lib
export LAYER_PARASITICS_FILE = $(HOOKS)/parasitics.tcl

# macros, pins, stub regions, scan swap, taps and grid
export MACRO_PLACEMENT_TCL = $(HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/rfh_port/scan_swap.tcl
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/bump_pins.tcl
export PRE_FINAL_REPORT_TCL = $(HOOKS)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The payload arbitration joins request and grant registers at all eight partitions in one cycle; in run 5
# its worst path ran 1,300 um of wire between registers 136 um apart. Slack weights nets up to twice the
# default, so that the placer keeps its gates together.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 10
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/open_stubs.tcl
export POST_RESIZE_TCL = $(HOOKS)/repair.tcl
export SKIP_REPORT_METRICS = 1

# clock tree: clk_fab from the root multiplexer to the registers and the partitions' pins, these ahead by
# the insertion of the partition's own tree, which its Liberty view gives. 30 ps leaves room for routing
# under the top's share. No BUFx4: chains of the weak buffer under the clock gates spread 61 ps at SS where the
# fast corner spread 33 ps (top run 19, trial with BUFx4); with BUFx8 and BUFx12f alone both came within 45 ps.
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
export CTS_ARGS = -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" -root_buf BUFx16f_ASAP7_75t_L $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export REPAIR_SDC_FILE = $(HOOKS)/repair.sdc
export SHIFT_SDC_FILE = $(HOOKS)/repair_shift.sdc
# Routing took 56 ps of setup from the tree stage's estimate in run 15 (+5.8 to -50.7 ps at SS), so the
# repairs after the tree aim 40 ps above the limit.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 5

# global routing: the repair on the global routes read the detours of the crowded spine as long wires and
# put in 54,000 buffers, which left the spine too crowded to route; the tree's repairs stand
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl

# ECO on the routed database before fill: the last setup and hold misses on extracted parasitics
# (run 7: clk_fab -13.5 ps at SS, hold -4.2 ps at FF)
export PRE_FILLCELL_TCL = $(HOOKS)/eco.tcl

# fill, and the GDS with the routed partition merged; the kit's SRAMs have no layout
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS = $(FLOW_ROOT)/build/rfh_port/final/rfh_port.gds
export GDS_ALLOW_EMPTY = fakeram.*
