include tools/tools.mk
-include flow/*/rules.mk

.DEFAULT_GOAL := ci
.PHONY: ci

ci:
	scripts/ci
-include formal/model.mk
