# the project's own checks; each prints its figure against the limit and fails when it cannot run
include tools/checks.mk

CHECKS := build/checks
CHECK_TIMEOUT ?= 1200
CHECK_RTL ?= rtl/rfh_pkg.sv $(filter-out rtl/rfh_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/fakeram7_64x28.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CHECK_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  --timescale 1ns/1ps

.PHONY: checks check-hit-latency check-reset-x check-scan-flush check-layout check-layout-top check-flat-timing check-ir-split check-core-latency
.PHONY: checks-bad check-hit-latency-bad check-reset-x-bad check-scan-flush-bad check-layout-bad check-ir-split-bad check-core-latency-bad

# every check runs, and the aggregate fails if any did
CHECK_NAMES := hit-latency reset-x scan-flush layout layout-top flat-timing ir-split core-latency
checks:
	@failed=""; for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; echo "checks: PASS"

# every bad input must fail its check
checks-bad: check-hit-latency-bad check-reset-x-bad check-scan-flush-bad check-layout-bad check-ir-split-bad check-core-latency-bad

# header hit latency at u_port0's pins, in Verilator
HIT_LATENCY_OUT ?= $(CHECKS)/hit_latency
HIT_LATENCY_RTL ?= $(CHECK_RTL)
check-hit-latency:
	rm -rf $(HIT_LATENCY_OUT) && mkdir -p $(HIT_LATENCY_OUT)
	$(CHECK_VERILATOR) --top-module tb_hit_latency -Mdir $(HIT_LATENCY_OUT)/obj -o tb $(HIT_LATENCY_RTL) $(CHECK_MODELS) \
	  tests/checks/hit_latency/tb_hit_latency.sv > $(HIT_LATENCY_OUT)/build.log 2>&1 \
	  || { tail -20 $(HIT_LATENCY_OUT)/build.log; echo "hit_latency: FAIL not run: build"; exit 1; }
	timeout $(CHECK_TIMEOUT) $(HIT_LATENCY_OUT)/obj/tb 2>&1 | tee $(HIT_LATENCY_OUT)/run.log
	grep -q "^hit_latency: PASS" $(HIT_LATENCY_OUT)/run.log

# the stub's response register delayed by three cycles
check-hit-latency-bad:
	mkdir -p $(CHECKS)/hit_latency_bad/rtl
	sed -f tests/checks/hit_latency/slow_stub.sed rtl/rfh_hdr_stub.sv > $(CHECKS)/hit_latency_bad/rtl/rfh_hdr_stub.sv
	! cmp -s rtl/rfh_hdr_stub.sv $(CHECKS)/hit_latency_bad/rtl/rfh_hdr_stub.sv
	! $(MAKE) --no-print-directory check-hit-latency HIT_LATENCY_OUT=$(CHECKS)/hit_latency_bad/run \
	  HIT_LATENCY_RTL="$(patsubst rtl/rfh_hdr_stub.sv,$(CHECKS)/hit_latency_bad/rtl/rfh_hdr_stub.sv,$(CHECK_RTL))"
	grep -q "^hit_latency: FAIL" $(CHECKS)/hit_latency_bad/run/run.log

# four-state reset of rfh_top, in the simulator
RESET_X_OUT ?= $(CHECKS)/reset_x
RESET_X_RTL ?= $(CHECK_RTL)
check-reset-x:
	rm -rf $(RESET_X_OUT) && mkdir -p $(RESET_X_OUT)
	printf '%s\n' $(abspath $(RESET_X_RTL) $(CHECK_MODELS) tests/checks/reset_x/tb_reset_x.sv) > $(RESET_X_OUT)/files.f
	timeout $(CHECK_TIMEOUT) $(call FOUR_STATE_SIM,$(RESET_X_OUT)/files.f,tb_reset_x) 2>&1 | tee $(RESET_X_OUT)/run.log
	grep -q "^reset_x: PASS" $(RESET_X_OUT)/run.log

# the tracker's lookup valid without its reset
check-reset-x-bad:
	mkdir -p $(CHECKS)/reset_x_bad/rtl
	sed -f tests/checks/reset_x/no_lookup_reset.sed rtl/rfh_port_tracker.sv > $(CHECKS)/reset_x_bad/rtl/rfh_port_tracker.sv
	! cmp -s rtl/rfh_port_tracker.sv $(CHECKS)/reset_x_bad/rtl/rfh_port_tracker.sv
	! $(MAKE) --no-print-directory check-reset-x RESET_X_OUT=$(CHECKS)/reset_x_bad/run \
	  RESET_X_RTL="$(patsubst rtl/rfh_port_tracker.sv,$(CHECKS)/reset_x_bad/rtl/rfh_port_tracker.sv,$(CHECK_RTL))"
	grep -q "^reset_x: hub_hdr_req_valid unknown" $(CHECKS)/reset_x_bad/run/run.log

# scan flush of each level's netlist: routed where it exists, else placed; the top's needs the partition's
SCAN_PORT_NETLIST ?= $(firstword $(wildcard build/rfh_port/final/rfh_port.v) build/rfh_port/placed/rfh_port.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/rfh_top/final/rfh_top.v) build/rfh_top/placed/rfh_top.v)
check-scan-flush:
	timeout $(CHECK_TIMEOUT) python3 scripts/checks/scan_flush.py --top rfh_port --netlist $(SCAN_PORT_NETLIST) \
	  --clock clk_fab --out $(CHECKS)/scan_flush/rfh_port
	timeout $(CHECK_TIMEOUT) python3 scripts/checks/scan_flush.py --top rfh_top --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_PORT_NETLIST) --model sim/fakeram_256x64.sv --model sim/fakeram_256x128.sv \
	  --model sim/fakeram7_64x28.sv --out $(CHECKS)/scan_flush/rfh_top

# the partition's chain 2 with its tenth flop's scan input tied low, then with its shift enable tied low
check-scan-flush-bad:
	mkdir -p $(CHECKS)/scan_flush_bad
	python3 tests/checks/scan_flush/break_chain.py $(SCAN_PORT_NETLIST) 2 10 SI > $(CHECKS)/scan_flush_bad/cut.v
	! timeout $(CHECK_TIMEOUT) python3 scripts/checks/scan_flush.py --top rfh_port --netlist $(CHECKS)/scan_flush_bad/cut.v \
	  --clock clk_fab --out $(CHECKS)/scan_flush_bad/cut | tee $(CHECKS)/scan_flush_bad/cut.log
	grep -q "^scan_flush: chain 2 ends after 9 flops" $(CHECKS)/scan_flush_bad/cut.log
	python3 tests/checks/scan_flush/break_chain.py $(SCAN_PORT_NETLIST) 2 10 SE > $(CHECKS)/scan_flush_bad/enable.v
	! timeout $(CHECK_TIMEOUT) python3 scripts/checks/scan_flush.py --top rfh_port --netlist $(CHECKS)/scan_flush_bad/enable.v \
	  --clock clk_fab --out $(CHECKS)/scan_flush_bad/enable | tee $(CHECKS)/scan_flush_bad/enable.log
	grep -q "^scan_flush: FAIL 1 of 4 chains" $(CHECKS)/scan_flush_bad/enable.log

# layout figures of a DEF, by default the partition's routed one, else its placed one
LAYOUT_DEF ?= $(firstword $(wildcard build/rfh_port/final/rfh_port.def) build/rfh_port/placed/rfh_port.def)
LAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(wildcard build/rfh_port/views/rfh_port.lef)
LAYOUT_LIBS = $(SLOW_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(wildcard build/rfh_port/views/rfh_port_slow.lib)
LAYOUT_OUT ?= $(CHECKS)/layout/$(basename $(notdir $(LAYOUT_DEF)))
check-layout:
	mkdir -p $(LAYOUT_OUT)
	DEF=$(LAYOUT_DEF) EXTRA_LEFS="$(LAYOUT_LEFS)" LIBS="$(LAYOUT_LIBS)" timeout $(CHECK_TIMEOUT) \
	  openroad -no_init -threads 4 -exit scripts/checks/layout_figures.tcl 2>&1 | tee $(LAYOUT_OUT)/layout.log
	grep -q "^layout: PASS" $(LAYOUT_OUT)/layout.log

# the same figures of the top's DEF
LAYOUT_TOP_DEF ?= $(firstword $(wildcard build/rfh_top/final/rfh_top.def) build/rfh_top/placed/rfh_top.def)
check-layout-top:
	$(MAKE) --no-print-directory check-layout LAYOUT_DEF=$(LAYOUT_TOP_DEF)

# the partition's DEF with three cells in five on SLVT and a hold buffer in front of every scan flop
check-layout-bad:
	mkdir -p $(CHECKS)/layout_bad
	DEF=$(LAYOUT_DEF) OUT=$(CHECKS)/layout_bad/bad.def \
	  openroad -no_init -threads 4 -exit tests/checks/layout/make_bad_def.tcl 2>&1 | tee $(CHECKS)/layout_bad/make.log
	! $(MAKE) --no-print-directory check-layout LAYOUT_DEF=$(CHECKS)/layout_bad/bad.def LAYOUT_OUT=$(CHECKS)/layout_bad
	grep -q "^layout: FAIL SLVT share" $(CHECKS)/layout_bad/layout.log
	grep -q "^layout: FAIL hold-buffer area" $(CHECKS)/layout_bad/layout.log

# clock insertion and skew through the hierarchy, and setup and hold across it, one session for each mode
# and corner, from the sign-off runs' final netlists and parasitics
FLAT_PORT ?= build/signoff/rfh_port
FLAT_TOP ?= build/signoff/rfh_top
FLAT_MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeram7_64x28.lib fakeram_256x128.lib)
check-flat-timing:
	mkdir -p $(CHECKS)/flat_timing
	@failed=0; for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  if [ $$corner = SS ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  MODE=$$mode CORNER=$$corner PORT_DIR=$(FLAT_PORT) TOP_DIR=$(FLAT_TOP) SDC=constraints/rfh_top.$$mode.sdc \
	    LIBS="$$libs $(FLAT_MACRO_LIBS)" timeout $(CHECK_TIMEOUT) $(FLAT_TIMER) scripts/checks/flat_timing.tcl \
	    > $(CHECKS)/flat_timing/$$mode.$$corner.log 2>&1 || failed=1; \
	  grep "^flat_timing:" $(CHECKS)/flat_timing/$$mode.$$corner.log || true; \
	  grep -q "^flat_timing: PASS" $(CHECKS)/flat_timing/$$mode.$$corner.log || failed=1; \
	done; exit $$failed

# IR drop of both levels from their sign-off reports
IR_PORT_REPORT ?= build/signoff/rfh_port/report.json
IR_TOP_REPORT ?= build/signoff/rfh_top/report.json
check-ir-split:
	python3 scripts/checks/ir_split.py $(IR_TOP_REPORT) $(IR_PORT_REPORT)

# reports whose partition share is over 0.3%, and a missing one
check-ir-split-bad:
	! python3 scripts/checks/ir_split.py tests/checks/ir_split/top.json tests/checks/ir_split/port_over.json
	! python3 scripts/checks/ir_split.py tests/checks/ir_split/top.json $(CHECKS)/ir_split_bad/missing.json

# the partition's mean clk_dec arrival at each corner, one corner a session, against the top's core-port clocks
CORE_LATENCY_OUT ?= $(CHECKS)/core_latency
CORE_LATENCY_SDC ?= constraints/rfh_top.func.sdc constraints/rfh_top.shift.sdc
CORE_LATENCY_ODB ?= build/rfh_port/orfs/results/asap7/rfh_port/base/6_final.odb
check-core-latency:
	mkdir -p $(CORE_LATENCY_OUT)
	@failed=0; for sdc in $(CORE_LATENCY_SDC); do for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIBS)";; FF) libs="$(FAST_LIBS)";; *) libs="$(call liberty_set,TT)";; esac; \
	  log=$(CORE_LATENCY_OUT)/$$(basename $$sdc .sdc).$$corner.log; \
	  tables="partition_insertion:clk_dec"; \
	  CORNER=$$corner LIBS="$$libs" ODB=$(CORE_LATENCY_ODB) SPEF=build/rfh_port/final/rfh_port.spef \
	    PORT_SDC=constraints/rfh_port.func.sdc TOP_SDC=$$sdc TABLES="$$tables" \
	    timeout $(CHECK_TIMEOUT) $(FLAT_TIMER) scripts/checks/core_latency.tcl > $$log 2>&1 || failed=1; \
	  grep "^core_latency:" $$log || true; \
	  grep -q "^core_latency: PASS" $$log || failed=1; \
	done; done; exit $$failed

# the top's functional constraints with the SS figure 10 ps high
check-core-latency-bad:
	mkdir -p $(CHECKS)/core_latency_bad
	awk '/^set (::)?partition_insertion/ { $$4 = $$4 + 10 } { print }' constraints/rfh_top.func.sdc > $(CHECKS)/core_latency_bad/rfh_top.func.sdc
	! cmp -s constraints/rfh_top.func.sdc $(CHECKS)/core_latency_bad/rfh_top.func.sdc
	! $(MAKE) --no-print-directory check-core-latency CORE_LATENCY_OUT=$(CHECKS)/core_latency_bad/run \
	  CORE_LATENCY_SDC=$(CHECKS)/core_latency_bad/rfh_top.func.sdc
	grep -q "^core_latency: FAIL SS partition clk_dec" $(CHECKS)/core_latency_bad/run/rfh_top.func.SS.log
