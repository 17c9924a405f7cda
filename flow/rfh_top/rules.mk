# the partition enters as its abstract (a black box by its Liberty view) and every SRAM as its kit view
rfh_top_RTL ?= rtl/rfh_pkg.sv $(filter-out rtl/rfh_pkg.sv rtl/rfh_port_%.sv rtl/rfh_top.sv,$(sort $(wildcard rtl/rfh_*.sv))) rtl/rfh_top.sv
rfh_top_SDC_FUNC := constraints/rfh_top.func.sdc
rfh_top_SDC_SHIFT := constraints/rfh_top.shift.sdc
RFH_PORT_VIEWS ?= build/rfh_port/views

# The partition's abstract counts by its content and is no prerequisite, so that the top's stages never
# start the partition's flow: build the partition's views first.
rfh_top_FLOORPLAN_FILES := tools/router_setup.tcl flow/rfh_top/config.mk flow/rfh_port/scan_swap.tcl $(RFH_PORT_VIEWS)/rfh_port.lef
rfh_top_GRID_FILES := flow/rfh_top/floorplan.tcl flow/rfh_top/stubs.tcl flow/rfh_top/tapcell.tcl flow/rfh_top/pdn.tcl \
  flow/rfh_top/bump_pins.tcl $(RFH_PORT_VIEWS)/rfh_port.lef
rfh_top_PLACE_FILES := flow/rfh_top/global_place.tcl flow/rfh_top/scan_stitch.tcl
rfh_top_STAGE_FILES := tools/router_repair.tcl flow/rfh_top/repair.tcl flow/rfh_top/release.tcl flow/rfh_top/open_stubs.tcl flow/rfh_top/parasitics.tcl \
  $(RFH_PORT_VIEWS)/rfh_port_slow.lib $(RFH_PORT_VIEWS)/rfh_port_fast.lib
rfh_top_CTS_FILES := flow/rfh_top/pre_cts.tcl flow/rfh_top/gate_split.tcl flow/rfh_top/clock_root.tcl flow/rfh_top/post_cts.tcl flow/rfh_top/sram_clocks.tcl flow/rfh_top/scan_order.tcl flow/rfh_top/shift_clocks.tcl \
  flow/rfh_top/shift_mode.tcl flow/rfh_top/repair.sdc flow/rfh_top/repair_shift.sdc flow/rfh_top/core_port_hold.tcl $(rfh_top_SDC_SHIFT)
rfh_top_ROUTE_FILES := flow/rfh_top/global_route.tcl
rfh_top_FINAL_FILES := flow/rfh_top/eco.tcl flow/rfh_top/clock_trim.tcl flow/rfh_top/repair.sdc flow/rfh_top/core_port_hold.tcl flow/rfh_top/repair_shift.sdc flow/rfh_top/shift_mode.tcl $(rfh_top_SDC_SHIFT) flow/rfh_top/layer_rc.tcl build/rfh_port/final/rfh_port.gds
rfh_top_BLACKBOXES := rfh_port

rfh_top_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
rfh_top_EXTRA_LIBS := $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_slow.lib

$(eval $(call design_flow,rfh_top))

export PORT_VIEWS := $(abspath $(RFH_PORT_VIEWS))

# the top's stages run on eight threads unless the command line says otherwise
build/rfh_top/%: NUM_CORES = 8

# the placed checks time the top with the macros' views
build/rfh_top/placed/checked: SLOW_LIBS += $(rfh_top_EXTRA_LIBS)

.PHONY: rfh_top-placed-timing rfh_top-picture rfh_top-bumps

# slow-corner timing of the placed top by clock, and the distance of the stub registers to their pins
rfh_top-placed-timing: build/rfh_top/report/report.log
build/rfh_top/report/report.log: build/rfh_top/orfs/results/asap7/rfh_top/base/3_place.odb flow/rfh_top/report.tcl \
    flow/rfh_top/stubs.tcl $(rfh_top_SDC_FUNC)
	mkdir -p $(@D)
	ODB=$< SDC=$(rfh_top_SDC_FUNC) OUT=$(@D) LIBS="$(SLOW_LIBS) $(rfh_top_EXTRA_LIBS)" \
	  $(call router,flow/rfh_top/report.tcl,$@.tmp)
	$(call check_logs,$@.tmp)
	mv $@.tmp $@

# picture of the placed top
rfh_top-picture: build/rfh_top/report/placed.png
build/rfh_top/report/placed.png: build/rfh_top/report/report.log flow/rfh_top/picture.tcl
	DEF=build/rfh_top/report/rfh_top.def OUT=$@ LEFS="$(RFH_PORT_VIEWS)/rfh_port.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rfh_top/picture.tcl 2>&1 | tee $@.log

# supply bump sites on the placed grid, as the [power] table of the sign-off configuration
rfh_top-bumps: build/rfh_top/report/report.log flow/rfh_top/bumps.py
	python3 flow/rfh_top/bumps.py build/rfh_top/report/rfh_top.def

# Abstract of the routed partition made here, by the method of the partition's views: the typical corner,
# which the sign-off configuration needs and the partition's flow does not write, and, while the partition's
# own views are older than its routed database, the LEF and the slow and fast corners as well (make
# RFH_PORT_VIEWS=build/rfh_top/port_views). Each corner has a session of its own and constraints without
# set_driving_cell. The routed database counts by its date, so that these rules never start the partition's
# flow.
RFH_TOP_PORT_VIEWS := build/rfh_top/port_views
.PHONY: rfh_top-port-typical rfh_top-port-views
rfh_top-port-typical: $(RFH_TOP_PORT_VIEWS)/rfh_port_typical.lib
rfh_top-port-views: $(addprefix $(RFH_TOP_PORT_VIEWS)/,rfh_port.lef rfh_port_slow.lib rfh_port_fast.lib rfh_port_typical.lib)
$(RFH_TOP_PORT_VIEWS)/rfh_port.sdc: $(rfh_port_SDC_FUNC)
	mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@
$(RFH_TOP_PORT_VIEWS)/rfh_port.lef: $(rfh_port_RESULTS)/6_final.odb scripts/abstract.tcl
	mkdir -p $(@D)
	ODB=$< OUT=$@ $(call router,scripts/abstract.tcl,$@.log)
$(RFH_TOP_PORT_VIEWS)/rfh_port_%.lib: $(rfh_port_RESULTS)/6_final.odb $(RFH_TOP_PORT_VIEWS)/rfh_port.sdc scripts/abstract.tcl
	ODB=$< OUT=$@ SDC=$(RFH_TOP_PORT_VIEWS)/rfh_port.sdc CORNER_NAME=$* \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(if $(filter fast,$*),$(FAST_LIBS),$(call liberty_set,TT)))" \
	  $(call router,scripts/abstract.tcl,$@.log)
	$(call check_logs,$@.log)

# picture of the routed top, committed as runs/rfh_top.png
.PHONY: rfh_top-routed-picture
rfh_top-routed-picture: runs/rfh_top.png
runs/rfh_top.png: build/rfh_top/final/rfh_top.gds flow/rfh_top/routed_picture.tcl
	DEF=build/rfh_top/final/rfh_top.def OUT=$@ RESOLUTION=0.6 LEFS="$(RFH_PORT_VIEWS)/rfh_port.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rfh_top/routed_picture.tcl 2>&1 | tee build/rfh_top/final/picture.log

# figures of the routed top at both corners and in both modes, by its own limits (hold buffers against 10%,
# clk_fab by group through the hierarchy); fails while a figure misses the specification's
# The top's share of the 100 ps clk_fab skew is what the frozen partition's sign-off run leaves.
PORT_SIGNOFF_REPORT ?= build/signoff/rfh_port/report.json
TOP_SKEW_SHARE = $(shell python3 -c 'import json, sys; print(round(100 - 1000 * json.load(open(sys.argv[1]))["figures"]["clock_skew_ns"], 1))' $(PORT_SIGNOFF_REPORT) 2> /dev/null)
.PHONY: rfh_top-routed-report
rfh_top-routed-report: build/rfh_top/final/top_report.log
	! grep "^routed: FAIL" $<
build/rfh_top/final/top_report.log: build/rfh_top/final/rfh_top.gds flow/rfh_top/routed.tcl flow/rfh_top/core_port_hold.tcl $(rfh_top_SDC_FUNC) $(rfh_top_SDC_SHIFT)
	rm -f $(@D)/rfh_top.spef $@.tmp
	ODB=$(rfh_top_RESULTS)/6_final.odb OUT=$(@D) MODE=func SDC=$(rfh_top_SDC_FUNC) $(ROUTED_REPORT_ENV) SKEW_SHARE=$(TOP_SKEW_SHARE) \
	  SLOW_LIBS="$(SLOW_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_slow.lib" \
	  FAST_LIBS="$(FAST_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_fast.lib" \
	  $(call router,flow/rfh_top/routed.tcl,$@.func)
	ODB=$(rfh_top_RESULTS)/6_final.odb OUT=$(@D) MODE=shift SDC=$(rfh_top_SDC_SHIFT) $(ROUTED_REPORT_ENV) SKEW_SHARE=$(TOP_SKEW_SHARE) \
	  SLOW_LIBS="$(SLOW_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_slow.lib" \
	  FAST_LIBS="$(FAST_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_fast.lib" \
	  $(call router,flow/rfh_top/routed.tcl,$@.shift)
	$(call check_logs,$@.func $@.shift)
	grep -q "^routed: func" $@.func && grep -q "^routed: shift" $@.shift
	cat $@.func $@.shift > $@

# each SRAM's clock lead over the registers and the worst slack of its inputs and read paths (routed top)
.PHONY: rfh_top-sram-slack
rfh_top-sram-slack: build/rfh_top/final/sram_slack.csv
build/rfh_top/final/sram_slack.csv: build/rfh_top/final/top_report.log flow/rfh_top/sram_slack.tcl $(rfh_top_SDC_FUNC)
	rm -f $@
	ODB=$(rfh_top_RESULTS)/6_final.odb OUT=$@ SDC=$(rfh_top_SDC_FUNC) SPEF=$(@D)/rfh_top.spef \
	  SLOW_LIBS="$(SLOW_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_slow.lib" \
	  FAST_LIBS="$(FAST_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_fast.lib" \
	  $(call router,flow/rfh_top/sram_slack.tcl,$@.log)
	$(call check_logs,$@.log)
	! grep -q "^sram_slack: FAIL" $@.log
	test $$(grep -c "^fakeram\|^u_" $@) -eq 20

# picture of the placed top, committed as runs/rfh_top_placed.png while the top is not routed
.PHONY: rfh_top-placed-picture
rfh_top-placed-picture: runs/rfh_top_placed.png
runs/rfh_top_placed.png: build/rfh_top/placed/checked flow/rfh_top/picture.tcl
	DEF=build/rfh_top/placed/rfh_top.def LEFS="$(RFH_PORT_VIEWS)/rfh_port.lef" OUT=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rfh_top/picture.tcl 2>&1 | tee build/rfh_top/placed/picture.log

# proof that the APB bridge's hold exceptions of shift mode, inside scan_clk, cover no input that shifting selects
.PHONY: rfh_top-shift-exceptions
rfh_top-shift-exceptions: build/rfh_top/final/shift_exceptions.log
build/rfh_top/final/shift_exceptions.log: build/rfh_top/final/rfh_top.gds scripts/shift_exceptions.tcl $(rfh_top_SDC_SHIFT)
	ODB=$(rfh_top_RESULTS)/6_final.odb SDC=$(rfh_top_SDC_SHIFT) LIBS="$(SLOW_LIBS) $(rfh_top_EXTRA_LIBS)" \
	  EXCEPTIONS="apb_registers fabric_data fabric_registers apb_data" \
	  $(call router,scripts/shift_exceptions.tcl,$@.tmp)
	$(call check_logs,$@.tmp)
	mv $@.tmp $@
