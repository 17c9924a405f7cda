# Functional ECO 1 of the top: the RTL patched in a copy, that copy synthesized as the reference for
# equivalence, and the ECO on the frozen top's routed database, whose results go beside the frozen ones
# as the flow variant eco1
ECO1 := build/rfh_top_eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(rfh_top_RTL))
ECO1_RESULTS := $(rfh_top_BUILD)/orfs/results/asap7/rfh_top/eco1
ECO1_LOGS := $(rfh_top_BUILD)/orfs/logs/asap7/rfh_top/eco1

.PHONY: rfh_top_eco1-source rfh_top_eco1-bench rfh_top_eco1-synth rfh_top_eco1-final rfh_top_eco1-report

# the frozen RTL, simulation models and header bench, patched; the design description names the copy
rfh_top_eco1-source: $(ECO1_SOURCE)/patched
$(ECO1)/stamps/source: FORCE
	@scripts/stamp $@ -- eco/rfh_top_eco1.patch design.json $(sort $(wildcard rtl/*.sv sim/*.sv tests/header/*))
$(ECO1_SOURCE)/patched: $(ECO1)/stamps/source
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl sim $(ECO1_SOURCE)/
	cp -r tests/header $(ECO1_SOURCE)/tests/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < eco/rfh_top_eco1.patch
	sed 's|"rtl/|"$(ECO1_SOURCE)/rtl/|' design.json > $(ECO1)/design.json
	touch $@

# the header bench on the patched copy, with the generation wrap against a fill in its default set
rfh_top_eco1-bench: $(ECO1_SOURCE)/patched
	sh $(ECO1_SOURCE)/tests/header/run.sh > $(ECO1)/header_bench.log
	grep "cycles after the fill beat" $(ECO1)/header_bench.log

# the patched RTL synthesized as the top's flow does it
rfh_top_eco1-synth: $(ECO1)/synth/rfh_top.v
$(ECO1)/synth/rfh_top.v: $(ECO1_SOURCE)/patched
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,rfh_top,$@,$(rfh_top_SDC_FUNC),$(ECO1_RTL),$(rfh_top_EXTRA_LIBS),$(rfh_top_BLACKBOXES))
	grep -h "FLOW-040" $(@D)/synth.log

# the ECO on the frozen routed database, then the GDS with the partitions merged
rfh_top_eco1-final: $(ECO1)/final/rfh_top.gds
$(ECO1)/stamps/eco: $(rfh_top_BUILD)/final/rfh_top.gds FORCE
	@scripts/stamp $@ -- $(rfh_top_RESULTS)/6_final.odb flow/rfh_top_eco1/eco.tcl flow/rfh_top/global_route.tcl flow/rfh_top/core_port_hold.tcl $(rfh_top_SDC_SHIFT) \
	  $(rfh_top_SDC_FUNC) tools/router_setup.tcl
$(ECO1)/final/rfh_top.gds: $(ECO1)/stamps/eco $(ECO1)/synth/rfh_top.v
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	ODB=$(rfh_top_RESULTS)/6_final.odb OUT=$(ECO1_RESULTS) FLOW_ROOT=$(CURDIR) SDC_FUNC=$(rfh_top_SDC_FUNC) SDC_SHIFT=$(rfh_top_SDC_SHIFT) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  SLOW_LIBS="$(SLOW_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_slow.lib" \
	  FAST_LIBS="$(FAST_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_fast.lib" \
	  $(call router,flow/rfh_top_eco1/eco.tcl,$(ECO1_LOGS)/eco1.log)
	$(call check_logs,$(ECO1_LOGS)/eco1.log)
	grep -q "^eco1: done" $(ECO1_LOGS)/eco1.log
	cp $(rfh_top_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(call orfs,rfh_top,FLOW_VARIANT=eco1 do-gds)
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.def $(@D)/rfh_top.def
	cp $(ECO1_RESULTS)/6_final.v $(@D)/rfh_top.v
	cp $(ECO1_RESULTS)/6_final.sdc $(@D)/rfh_top.sdc
	cp $(ECO1)/synth/rfh_top.v $(@D)/rfh_top.synth.v
	cp $(ECO1_RESULTS)/6_final.gds $@

# figures of the ECO's routed top at both corners and in both modes, as for the frozen top
rfh_top_eco1-report: $(ECO1)/final/top_report.log
	! grep "^routed: FAIL" $<
$(ECO1)/final/top_report.log: $(ECO1)/final/rfh_top.gds flow/rfh_top/routed.tcl flow/rfh_top/core_port_hold.tcl $(rfh_top_SDC_FUNC) $(rfh_top_SDC_SHIFT)
	rm -f $(@D)/rfh_top.spef $@.tmp
	for mode in func shift; do \
	  ODB=$(ECO1_RESULTS)/6_final.odb OUT=$(@D) MODE=$$mode SDC=constraints/rfh_top.$$mode.sdc $(ROUTED_REPORT_ENV) SKEW_SHARE=$(TOP_SKEW_SHARE) \
	    SLOW_LIBS="$(SLOW_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_slow.lib" \
	    FAST_LIBS="$(FAST_LIBS) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_fast.lib" \
	    $(call router,flow/rfh_top/routed.tcl,$@.$$mode); \
	done
	$(call check_logs,$@.func $@.shift)
	grep -q "^routed: func" $@.func && grep -q "^routed: shift" $@.shift
	cat $@.func $@.shift > $@

# the project's own checks on the shipped top: the patched RTL, the ECO's netlist and DEF, and the reports of
# its sign-off run
ECO1_CHECK_RTL = $(ECO1_SOURCE)/rtl/rfh_pkg.sv $(filter-out $(ECO1_SOURCE)/rtl/rfh_pkg.sv,$(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv))))
.PHONY: rfh_top_eco1-checks
rfh_top_eco1-checks: $(ECO1_SOURCE)/patched
	$(MAKE) --no-print-directory checks CHECKS=$(ECO1)/checks CHECK_RTL="$(ECO1_CHECK_RTL)" \
	  SCAN_TOP_NETLIST=$(ECO1)/final/rfh_top.v LAYOUT_TOP_DEF=$(ECO1)/final/rfh_top.def \
	  FLAT_TOP=build/signoff/rfh_top_eco1 IR_TOP_REPORT=build/signoff/rfh_top_eco1/report.json

# pictures of the ECO's routed top, whole and around the gate of bank 0, committed in runs/
.PHONY: rfh_top_eco1-pictures
rfh_top_eco1-pictures: runs/rfh_top_eco1.png runs/rfh_top_eco1_bank.png
runs/rfh_top_eco1.png: $(ECO1)/final/rfh_top.gds flow/rfh_top/routed_picture.tcl
	DEF=$(ECO1)/final/rfh_top.def OUT=$@ RESOLUTION=0.6 LEFS="$(RFH_PORT_VIEWS)/rfh_port.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rfh_top/routed_picture.tcl 2>&1 | tee $(ECO1)/final/picture.log
runs/rfh_top_eco1_bank.png: $(ECO1)/final/rfh_top.gds flow/rfh_top_eco1/picture.tcl
	DEF=$(ECO1)/final/rfh_top.def OUT=$@ RESOLUTION=0.01 LEFS="$(RFH_PORT_VIEWS)/rfh_port.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rfh_top_eco1/picture.tcl 2>&1 | tee $(ECO1)/final/picture_bank.log
	! grep -q "^picture: FAIL" $(ECO1)/final/picture_bank.log
