include tools/tools.mk
-include flow/*/rules.mk
include flow/handoff.mk

.DEFAULT_GOAL := ci
.PHONY: ci

ci:
	scripts/ci
-include formal/model.mk

# every level from a clean checkout to GDS, its sign-off run, then the own checks; runs on past a failure.
# SIGNOFF_ARGS=--release applies the release bars to both levels' runs.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) rfh_port-final rfh_port-views rfh_port-report || status=1; \
	signoff run signoff/rfh_port.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) rfh_top-final rfh_top-port-typical rfh_top-routed-report || status=1; \
	signoff run signoff/rfh_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
