include tools/tools.mk
-include flow/*/rules.mk
include flow/handoff.mk

.DEFAULT_GOAL := ci
.PHONY: ci

ci:
	scripts/ci
-include formal/model.mk

# unit benches (tests/), each failing unless all of its checks pass; the pointer code's broken copy must be caught
.PHONY: benches
benches: export FLOW_HOME := $(FLOW_HOME)
benches:
	sh tests/header/run.sh > /dev/null
	sh tests/payload/run.sh > /dev/null
	sh tests/apb/run.sh > /dev/null
	for name in port pixel_fifo request_fifo reset; do sh tests/port/run.sh $$name > /dev/null || exit 1; done
	sh tests/pointer_code/run.sh
	sh tests/pointer_code/run.sh broken

# every level from a clean checkout to GDS, the sign-off run of the partition and of the top, then the own checks
# on the top; runs on past a failure. SIGNOFF_RUN_ARGS=--release applies the release bars to both runs, and
# SIGNOFF_CORES sets their cores apart from the layout flow's NUM_CORES, which the layouts are pinned to.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_CORES ?= $(NUM_CORES)
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) rfh_port-final rfh_port-views rfh_port-report || status=1; \
	signoff run signoff/rfh_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) rfh_top-final rfh_top-port-typical rfh_top-routed-report || status=1; \
	signoff run signoff/rfh_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
