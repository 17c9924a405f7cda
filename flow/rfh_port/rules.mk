rfh_port_RTL ?= rtl/rfh_pkg.sv rtl/rfh_sync.sv rtl/rfh_reset_sync.sv rtl/rfh_clock_mux.sv rtl/rfh_clock_gate.sv \
  $(filter-out rtl/rfh_port.sv,$(sort $(wildcard rtl/rfh_port_*.sv))) rtl/rfh_port.sv
rfh_port_SDC_FUNC := constraints/rfh_port.func.sdc
rfh_port_SDC_SHIFT := constraints/rfh_port.shift.sdc
rfh_port_FLOORPLAN_FILES := flow/rfh_port/floorplan.tcl flow/rfh_port/pins.tcl flow/rfh_port/scan_swap.tcl
rfh_port_GRID_FILES := flow/rfh_port/pdn.tcl
rfh_port_PLACE_FILES := flow/rfh_port/scan_stitch.tcl

$(eval $(call design_flow,rfh_port))
