FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= $(patsubst %/,%,$(dir $(FORMAL_DIR)))/build/formal
export FORMAL_BUILD
MODEL_CHECK := sh $(FORMAL_DIR)/check_model.sh
MESSAGES := $(FORMAL_DIR)/header_messages.m
PIPELINE := $(FORMAL_DIR)/header_pipeline.m

.PHONY: model model-defects model-findings

# both models, clean
model:
	@status=0; \
	$(MODEL_CHECK) pass $(MESSAGES) messages || status=1; \
	$(MODEL_CHECK) pass $(PIPELINE) pipeline || status=1; \
	exit $$status

# every known defect must give a counterexample
model-defects:
	@status=0; \
	for defect in 1 2 3 4 5 6; do \
	  $(MODEL_CHECK) fail $(MESSAGES) messages_defect$$defect DEFECT=$$defect || status=1; \
	done; \
	for defect in 1 2 3 4; do \
	  $(MODEL_CHECK) fail $(PIPELINE) pipeline_defect$$defect DEFECT=$$defect || status=1; \
	done; \
	exit $$status

# the stated rules without the added ones, each with its counterexample
model-findings:
	@status=0; \
	$(MODEL_CHECK) fail $(MESSAGES) messages_fill_generation FILL_GENERATION_CHECK=false || status=1; \
	$(MODEL_CHECK) fail $(MESSAGES) messages_aliasing ALIASING=true || status=1; \
	$(MODEL_CHECK) fail $(PIPELINE) pipeline_fill_generation FILL_GENERATION_CHECK=false || status=1; \
	$(MODEL_CHECK) fail $(PIPELINE) pipeline_aliasing ALIASING=true || status=1; \
	$(MODEL_CHECK) fail $(PIPELINE) pipeline_late_line LATE_LINE_CHECK=false || status=1; \
	$(MODEL_CHECK) fail $(PIPELINE) pipeline_same_cycle_join SAME_CYCLE_JOIN=false || status=1; \
	exit $$status
