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
# up, and a margin for the pins. The spine holds the 84 um payload banks and a 14 um stub strip on each side.
export FLOOR_CHANNEL = 6.048
export FLOOR_SPINE = 112.05
export FLOOR_MARGIN = 2.16
PORT_SIZE := $(shell awk '/^MACRO rfh_port/ {inside = 1} inside && $$1 == "SIZE" {print $$2, $$4; exit}' $(PORT_VIEWS)/rfh_port.lef)
CORE_SIZE := $(shell echo $(PORT_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + 3 * $(FLOOR_CHANNEL), 2 * $$2 + $(FLOOR_SPINE)}')
export CORE_AREA = $(shell echo $(CORE_SIZE) | awk '{printf "%.3f %.3f %.3f %.3f", $(FLOOR_MARGIN), $(FLOOR_MARGIN), $(FLOOR_MARGIN) + $$1, $(FLOOR_MARGIN) + $$2}')
export DIE_AREA = $(shell echo $(CORE_SIZE) | awk '{printf "0 0 %.3f %.3f", 2 * $(FLOOR_MARGIN) + $$1, 2 * $(FLOOR_MARGIN) + $$2}')
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# macros, pins, stub regions, taps and grid
export MACRO_PLACEMENT_TCL = $(HOOKS)/floorplan.tcl
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(HOOKS)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/repair.tcl
export POST_RESIZE_TCL = $(HOOKS)/repair.tcl
export SKIP_REPORT_METRICS = 1
