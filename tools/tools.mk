# a design joins with $(eval $(call design_flow,NAME)) after setting NAME_RTL, NAME_SDC_FUNC,
# NAME_SDC_SHIFT, NAME_FLOORPLAN_FILES, NAME_GRID_FILES, NAME_PLACE_FILES and, where it has them,
# NAME_EXTRA_LIBS (macros' slow Liberty) and NAME_BLACKBOXES (hardened blocks)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export TMPDIR ?= /tmp

SYNTHESIS := gatesyn
ROUTER_NAME := laypnr
ROUTER := $(shell command -v $(ROUTER_NAME))
EQUIVALENCE := eqcheck

# slow and fast corners, RVT first: the first library gives the units and the flops
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
liberty_set = $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(LIBERTY)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib.gz)) $(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call liberty_set,SS)
FAST_LIBS := $(call liberty_set,FF)

# DFFHQx4 has no scan twin; scan flops and latches come in only by the scan scripts
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
FLOW_DONT_USE := DFFHQx4* DFFLQx4* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICG*

# messages of the router that fail a stage: a constraint that names or selects nothing
ROUTER_FAILURES := STA-0101|STA-0138|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0440|STA-0471

.PHONY: FORCE
FORCE:

# The router's repairs also buffer nets against crosstalk, which no limit asks for and which crowds
# the rows, so that part of its sign-off aim is turned off in every stage.
ROUTER_PARTS := -noise_cures 0
export ROUTER_PARTS
export ROUTER_SETUP := $(abspath tools/router_setup.tcl)
export ROUTER_REPAIR := $(abspath tools/router_repair.tcl)

# The tree builder trades skew for slack unless bounded. 40 ps in the partition leaves room for routing
# under the 60 ps of clk_fab and the 80 ps of clk_dec; 30 ps at the top. Each design's CTS_ARGS appends it.
rfh_port_ROUTER_CTS_ARGS := -max_skew 40
rfh_top_ROUTER_CTS_ARGS := -max_skew 30

orfs = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)/orfs) \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_AIM_PARTS="$(ROUTER_PARTS)" \
  ROUTER_CTS_ARGS="$($(1)_ROUTER_CTS_ARGS)" $(2)

ROUTED_REPORT_ENV = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# variables of a design's config.mk that every stage from the floorplan on reads
STAGE_VARS := CORNERS SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE

# a stage's logs must exist and hold none of those messages
check_logs = for log in $(1); do test -s $$log || { echo "missing log $$log"; exit 1; }; done; ! grep -E "$(ROUTER_FAILURES)" $(1)

# runs an OpenROAD Tcl script of the project in the router, with a log
router = $(ROUTER) -no_init -threads $(NUM_CORES) -exit $(1) 2>&1 | tee $(2)

# synthesizes RTL for a level that the layout flow does not start from: top, netlist, constraints, sources,
# extra libraries, black boxes; the stages and the log go beside the netlist
synthesize = THREADS=$(NUM_CORES) SLOW_LIBS="$(SLOW_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" EXTRA_LIBS="$(5)" BLACKBOXES="$(6)" \
  $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(dir $(2))stages $(3) $(4) 2>&1 | tee $(dir $(2))synth.log

define design_flow
$(1)_BUILD := build/$(1)
$(1)_RESULTS := build/$(1)/orfs/results/asap7/$(1)/base
$(1)_LOGS := build/$(1)/orfs/logs/asap7/$(1)/base
$(1)_STAMPS := build/$(1)/stamps
$(1)_NETLIST := build/$(1)/synth/$(1).v
$(1)_CONFIG := flow/$(1)/config.mk

.PHONY: $(1)-synth $(1)-floorplan $(1)-grid $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-report $(1)-views $(1)-equivalence $(1)-early $(1)-early-synth $(1)-check

# synthesis
$(1)-synth: $$($(1)_NETLIST)
$$($(1)_STAMPS)/synth: FORCE
	@scripts/stamp $$@ --text "$$(SLOW_LIBS) $$(SYNTH_DONT_USE) $$($(1)_BLACKBOXES)" -- tools/synth.tcl $$($(1)_EXTRA_LIBS) $$($(1)_SDC_FUNC) $$($(1)_RTL)
$$($(1)_NETLIST): $$($(1)_STAMPS)/synth
	mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	THREADS=$$(NUM_CORES) SLOW_LIBS="$$(SLOW_LIBS)" DONT_USE="$$(SYNTH_DONT_USE)" \
	  EXTRA_LIBS="$$($(1)_EXTRA_LIBS)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(SYNTHESIS) tools/synth.tcl $(1) $$@ $$(@D)/stages $$($(1)_SDC_FUNC) $$($(1)_RTL) 2>&1 | tee $$(@D)/synth.log
	grep -h "FLOW-040" $$(@D)/synth.log

# floorplan: outline, pins and scan swap
# The swap replaces the flop instances, and the exceptions written for the old ones would be lost,
# so later stages read the constraints as committed, whose queries find the scan flops.
$(1)-floorplan: $$($(1)_RESULTS)/2_1_floorplan.odb
$$($(1)_STAMPS)/floorplan: $$($(1)_NETLIST) FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars ASAP7_USE_VT CORNER CORE_TARGET_UTILIZATION CORE_MARGIN_ROWS PLACED_AREA_FACTOR \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER $$(STAGE_VARS) --text "$$(FLOW_DONT_USE) $$(ROUTER_PARTS)" \
	  -- $$($(1)_NETLIST) $$($(1)_SDC_FUNC) $$($(1)_FLOORPLAN_FILES) $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_STAMPS)/floorplan
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC_FUNC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-2_1_floorplan)
	cp $$($(1)_SDC_FUNC) $$($(1)_RESULTS)/2_1_floorplan.sdc
	$$(call check_logs,$$($(1)_LOGS)/1_synth.log $$($(1)_LOGS)/2_1_floorplan.log)

# taps and power grid
$(1)-grid: $$($(1)_RESULTS)/2_floorplan.odb
$$($(1)_STAMPS)/grid: $$($(1)_RESULTS)/2_1_floorplan.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars $$(STAGE_VARS) --text "$$(ROUTER_PARTS)" \
	  -- $$($(1)_RESULTS)/2_1_floorplan.odb $$($(1)_GRID_FILES) $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/grid
	$$(call orfs,$(1),do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$$(call check_logs,$$($(1)_LOGS)/2_4_floorplan_pdn.log)

# global placement and scan stitching
$$($(1)_STAMPS)/global_place: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars PLACE_DENSITY PLACE_DENSITY_LB_ADDON GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GLOBAL_PLACEMENT_ARGS \
	  $$(STAGE_VARS) --text "$$(ROUTER_PARTS)" -- $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_FILES) $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_STAMPS)/global_place
	$$(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$$(call check_logs,$$($(1)_LOGS)/3_3_place_gp.log)

# repair and legal placement
$$($(1)_STAMPS)/detail_place: $$($(1)_RESULTS)/3_3_place_gp.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars CELL_PAD_IN_SITES_DETAIL_PLACEMENT ENABLE_DPO \
	  $$(STAGE_VARS) --text "$$(ROUTER_PARTS)" -- $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/detail_place
	$$(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$$(call check_logs,$$($(1)_LOGS)/3_4_place_resized.log $$($(1)_LOGS)/3_5_place_dp.log)

# checks and reports of the placed design: DEF, netlist, timing, supplies, scan chains
$(1)-place: $$($(1)_BUILD)/placed/checked
$$($(1)_BUILD)/placed/checked: $$($(1)_RESULTS)/3_place.odb scripts/placed.tcl $$($(1)_SDC_FUNC)
	mkdir -p $$(@D)
	DESIGN=$(1) ODB=$$($(1)_RESULTS)/3_place.odb SDC=$$($(1)_SDC_FUNC) OUT=$$(@D) LIBS="$$(SLOW_LIBS)" \
	  $$(call router,scripts/placed.tcl,$$(@D)/placed.log)
	$$(call check_logs,$$(@D)/placed.log)
	grep -q "^placed: checks passed" $$(@D)/placed.log
	touch $$@

# clock tree; the post-tree hook reads the constraints again and repairs setup and hold at both corners
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$$($(1)_STAMPS)/cts: $$($(1)_RESULTS)/3_place.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_ARGS \
	  SKIP_CTS_REPAIR_TIMING POST_CTS_TCL REPAIR_SDC_FILE SHIFT_SDC_FILE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT $$(STAGE_VARS) \
	  --text "$$(FLOW_DONT_USE) $$(ROUTER_PARTS) $$($(1)_ROUTER_CTS_ARGS)" -- $$($(1)_RESULTS)/3_place.odb $$($(1)_SDC_FUNC) $$($(1)_CTS_FILES) $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts
	$$(call orfs,$(1),do-4_1_cts do-4_cts)
	$$(call check_logs,$$($(1)_LOGS)/4_1_cts.log)

# global route with repair on its parasitics; the congestion report lies in the flow's reports
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$$($(1)_STAMPS)/global_route: $$($(1)_RESULTS)/4_cts.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars SKIP_INCREMENTAL_REPAIR SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	  TNS_END_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER $$(STAGE_VARS) --text "$$(FLOW_DONT_USE) $$(ROUTER_PARTS)" \
	  -- $$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc $$($(1)_ROUTE_FILES) $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_STAMPS)/global_route
	$$(call orfs,$(1),do-5_1_grt)
	$$(call check_logs,$$($(1)_LOGS)/5_1_grt.log)

# detailed route
$(1)-route: $$($(1)_RESULTS)/5_2_route.odb
$$($(1)_STAMPS)/detail_route: $$($(1)_RESULTS)/5_1_grt.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION OR_SEED $$(STAGE_VARS) \
	  --text "$$(ROUTER_PARTS)" -- $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_STAGE_FILES)
$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_STAMPS)/detail_route
	$$(call orfs,$(1),do-5_2_route)
	$$(call check_logs,$$($(1)_LOGS)/5_2_route.log)

# filler cells, then the final database, DEF and netlist (written before extraction) and the GDS, streamed
# with the platform's layer map; the synthesized netlist that the layout came from goes beside them
$(1)-final: $$($(1)_BUILD)/final/$(1).gds
$$($(1)_STAMPS)/final: $$($(1)_RESULTS)/5_2_route.odb FORCE
	@scripts/stamp $$@ --config $$($(1)_CONFIG) --vars FILL_CELLS USE_FILL PWR_NETS_VOLTAGES GND_NETS_VOLTAGES PRE_FINAL_REPORT_TCL PRE_FILLCELL_TCL \
	  $$(STAGE_VARS) --text "$$(ROUTER_PARTS)" -- $$($(1)_RESULTS)/5_2_route.odb $$($(1)_FINAL_FILES) $$($(1)_STAGE_FILES)
$$($(1)_BUILD)/final/$(1).gds: $$($(1)_STAMPS)/final
	$$(call orfs,$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$$(call check_logs,$$($(1)_LOGS)/5_3_fillcell.log $$($(1)_LOGS)/6_report.log)
	$$(call orfs,$(1),do-gds)
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.def $$(@D)/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$(@D)/$(1).v
	cp $$($(1)_RESULTS)/6_final.sdc $$(@D)/$(1).sdc
	cp $$($(1)_RESULTS)/1_2_yosys.v $$(@D)/$(1).synth.v
	cp $$($(1)_RESULTS)/6_final.gds $$@

# figures of the routed design at both corners and in both modes; the target fails while a figure
# misses the specification's
$(1)-report: $$($(1)_BUILD)/final/report.log
	! grep "^routed: FAIL" $$<
$$($(1)_BUILD)/final/report.log: $$($(1)_BUILD)/final/$(1).gds scripts/routed.tcl $$($(1)_SDC_FUNC) $$($(1)_SDC_SHIFT)
	rm -f $$(@D)/$(1).spef $$@.tmp
	DESIGN=$(1) ODB=$$($(1)_RESULTS)/6_final.odb OUT=$$(@D) MODE=func SDC=$$($(1)_SDC_FUNC) $$(ROUTED_REPORT_ENV) \
	  $$(call router,scripts/routed.tcl,$$@.func)
	DESIGN=$(1) ODB=$$($(1)_RESULTS)/6_final.odb OUT=$$(@D) MODE=shift SDC=$$($(1)_SDC_SHIFT) $$(ROUTED_REPORT_ENV) \
	  $$(call router,scripts/routed.tcl,$$@.shift)
	$$(call check_logs,$$@.func $$@.shift)
	grep -q "^routed: func" $$@.func && grep -q "^routed: shift" $$@.shift
	cat $$@.func $$@.shift > $$@

# abstract for the level above from the routed database: LEF, and Liberty at each corner from its own session
$(1)-views: $$($(1)_BUILD)/views/$(1).lef $$($(1)_BUILD)/views/$(1)_slow.lib $$($(1)_BUILD)/views/$(1)_fast.lib
$$($(1)_BUILD)/views/$(1).sdc: $$($(1)_SDC_FUNC)
	mkdir -p $$(@D)
	grep -v "set_driving_cell" $$< > $$@
$$($(1)_BUILD)/views/$(1).lef: $$($(1)_BUILD)/final/$(1).gds scripts/abstract.tcl
	mkdir -p $$(@D)
	ODB=$$($(1)_RESULTS)/6_final.odb OUT=$$@ $$(call router,scripts/abstract.tcl,$$@.log)
$$($(1)_BUILD)/views/$(1)_%.lib: $$($(1)_BUILD)/final/$(1).gds $$($(1)_BUILD)/views/$(1).sdc scripts/abstract.tcl
	ODB=$$($(1)_RESULTS)/6_final.odb OUT=$$@ SDC=$$($(1)_BUILD)/views/$(1).sdc CORNER_NAME=$$* \
	  RCX_RULES=$$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  LIBS="$$(if $$(filter slow,$$*),$$(SLOW_LIBS),$$(FAST_LIBS))" $$(call router,scripts/abstract.tcl,$$@.log)
	$$(call check_logs,$$@.log)

# placed netlist and DEF
# equivalence of the placed, scan-stitched netlist with the RTL in functional mode
$(1)-equivalence: $$($(1)_BUILD)/eqcheck/passed
$$($(1)_BUILD)/eqcheck/passed: $$($(1)_BUILD)/placed/checked $$($(1)_NETLIST) $$($(1)_RTL) tools/eqcheck_job
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$$(SYNTHESIS) ref --top $(1) $$(foreach lib,$$(SLOW_LIBS) $$($(1)_EXTRA_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$($(1)_BLACKBOXES),--blackbox $$(box)) --remove-port scan_out \
	  -o $$(@D)/in/ref.v --findings $$(@D)/in/ref.findings $$($(1)_RTL) 2>&1 | tee $$(@D)/ref.log
	cp -r $$($(1)_BUILD)/synth/stages $$(@D)/in/stages
	cp $$($(1)_BUILD)/placed/$(1).func.v $$(@D)/in/net.v
	NUM_CORES=$$(NUM_CORES) tools/eqcheck_job $(1) $$(@D) "$$(SLOW_LIBS) $$($(1)_EXTRA_LIBS)" > $$(@D)/job.yml
	cd $$(@D) && $$(EQUIVALENCE) --config job.yml 2>&1 | tee eqcheck.log
	touch $$@

# floorplan and scan targets of the placed design and the flow settings
$(1)-check: $$($(1)_BUILD)/placed/checked
	ODB=$$(or $$(CHECK_ODB),$$($(1)_RESULTS)/3_place.odb) CONFIG=$$($(1)_CONFIG) \
	  $$(call router,scripts/floorplan_check.tcl,$$($(1)_BUILD)/placed/floorplan_check.log)

# early sign-off on the synthesized netlist, for a level that is not placed here
$(1)-early-synth: $$($(1)_NETLIST)
	signoff run signoff/$(1).toml --early $$($(1)_NETLIST) --out $$(or $$(EARLY_OUT),$$($(1)_BUILD)/early) -j $$(NUM_CORES) $$(SIGNOFF_ARGS)

# early sign-off on the placed DEF
$(1)-early: $$($(1)_BUILD)/placed/checked
	signoff run signoff/$(1).toml --early $$($(1)_BUILD)/placed/$(1).def --out $$(or $$(EARLY_OUT),$$($(1)_BUILD)/early) -j $$(NUM_CORES) $$(SIGNOFF_ARGS)
endef

# every installed tool that the flow and the checks call
.PHONY: tools-present
tools-present:
	@for command in $(SYNTHESIS) $(ROUTER_NAME) $(EQUIVALENCE) signoff openroad; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
