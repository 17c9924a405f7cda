rfh_port_RTL ?= rtl/rfh_pkg.sv rtl/rfh_sync.sv rtl/rfh_reset_sync.sv rtl/rfh_clock_mux.sv rtl/rfh_clock_gate.sv \
  $(filter-out rtl/rfh_port.sv,$(sort $(wildcard rtl/rfh_port_*.sv))) rtl/rfh_port.sv
rfh_port_SDC_FUNC := constraints/rfh_port.func.sdc
rfh_port_SDC_SHIFT := constraints/rfh_port.shift.sdc
rfh_port_FLOORPLAN_FILES := flow/rfh_port/floorplan.tcl flow/rfh_port/pins.tcl flow/rfh_port/scan_swap.tcl
rfh_port_GRID_FILES := flow/rfh_port/pdn.tcl
rfh_port_PLACE_FILES := flow/rfh_port/scan_stitch.tcl
rfh_port_STAGE_FILES := flow/rfh_port/parasitics.tcl
rfh_port_CTS_FILES := flow/rfh_port/post_cts.tcl flow/rfh_port/repair.sdc flow/rfh_port/shift_mode.tcl $(rfh_port_SDC_SHIFT)
rfh_port_ROUTE_FILES :=
rfh_port_FINAL_FILES :=

$(eval $(call design_flow,rfh_port))

# picture of the routed partition, committed as runs/rfh_port.png
.PHONY: rfh_port-picture
rfh_port-picture: runs/rfh_port.png
runs/rfh_port.png: build/rfh_port/final/rfh_port.gds scripts/picture.tcl
	mkdir -p $(@D)
	DEF=build/rfh_port/final/rfh_port.def OUT=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl 2>&1 | tee build/rfh_port/final/picture.log

# proof that the hold exceptions of shift mode, inside scan_clk, cover no input that shifting selects
.PHONY: rfh_port-shift-exceptions
rfh_port-shift-exceptions: build/rfh_port/final/shift_exceptions.log
build/rfh_port/final/shift_exceptions.log: build/rfh_port/final/rfh_port.gds scripts/shift_exceptions.tcl $(rfh_port_SDC_SHIFT)
	ODB=$(rfh_port_RESULTS)/6_final.odb SDC=$(rfh_port_SDC_SHIFT) LIBS="$(SLOW_LIBS)" \
	  EXCEPTIONS="fab_registers dec_registers dec_registers fab_registers" \
	  $(call router,scripts/shift_exceptions.tcl,$@.tmp)
	$(call check_logs,$@.tmp)
	mv $@.tmp $@

# abstract of the placed partition, for the top's early sign-off where the partition is not routed (CI)
RFH_PORT_PLACED_VIEWS := build/rfh_port/placed_views
.PHONY: rfh_port-placed-views
rfh_port-placed-views: $(RFH_PORT_PLACED_VIEWS)/rfh_port.lef $(foreach corner,slow fast typical,$(RFH_PORT_PLACED_VIEWS)/rfh_port_$(corner).lib)
$(RFH_PORT_PLACED_VIEWS)/rfh_port.lef: build/rfh_port/placed/checked scripts/abstract.tcl
	mkdir -p $(@D)
	ODB=$(rfh_port_RESULTS)/3_place.odb OUT=$@ $(call router,scripts/abstract.tcl,$@.log)
$(RFH_PORT_PLACED_VIEWS)/rfh_port_%.lib: build/rfh_port/placed/checked build/rfh_port/views/rfh_port.sdc scripts/abstract.tcl
	mkdir -p $(@D)
	PLACED=1 ODB=$(rfh_port_RESULTS)/3_place.odb OUT=$@ SDC=build/rfh_port/views/rfh_port.sdc CORNER_NAME=$* \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(if $(filter fast,$*),$(FAST_LIBS),$(call liberty_set,TT)))" \
	  $(call router,scripts/abstract.tcl,$@.log)
	$(call check_logs,$@.log)
