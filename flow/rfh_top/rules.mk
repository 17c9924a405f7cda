# the partition enters as its abstract (a black box by its Liberty view) and every SRAM as its kit view
rfh_top_RTL ?= rtl/rfh_pkg.sv $(filter-out rtl/rfh_pkg.sv rtl/rfh_port_%.sv rtl/rfh_top.sv,$(sort $(wildcard rtl/rfh_*.sv))) rtl/rfh_top.sv
rfh_top_SDC_FUNC := constraints/rfh_top.func.sdc
rfh_top_SDC_SHIFT := constraints/rfh_top.shift.sdc
RFH_PORT_VIEWS ?= build/rfh_port/views

# The partition's abstract counts by its content and is no prerequisite, so that the top's stages never
# start the partition's flow: build the partition's views first.
rfh_top_FLOORPLAN_FILES := flow/rfh_top/config.mk $(RFH_PORT_VIEWS)/rfh_port.lef
rfh_top_GRID_FILES := flow/rfh_top/floorplan.tcl flow/rfh_top/stubs.tcl flow/rfh_top/tapcell.tcl flow/rfh_top/pdn.tcl \
  $(RFH_PORT_VIEWS)/rfh_port.lef
rfh_top_PLACE_FILES :=
rfh_top_STAGE_FILES := flow/rfh_top/repair.tcl flow/rfh_top/release.tcl
rfh_top_FINAL_FILES := flow/rfh_top/layer_rc.tcl
rfh_top_BLACKBOXES := rfh_port

rfh_top_EXTRA_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(RFH_PORT_VIEWS)/rfh_port_slow.lib

$(eval $(call design_flow,rfh_top))

export PORT_VIEWS := $(abspath $(RFH_PORT_VIEWS))

# the top's stages run on six threads unless the command line says otherwise
build/rfh_top/%: NUM_CORES = 6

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
