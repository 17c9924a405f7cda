# hand-off views of both levels from their routed databases, one folder a level with a manifest
HANDOFF := build/handoff
rfh_top_HANDOFF_ODB := $(rfh_top_RESULTS)/6_final.odb
rfh_top_HANDOFF_FINAL := $(rfh_top_BUILD)/final
rfh_port_HANDOFF_ODB := $(rfh_port_RESULTS)/6_final.odb
rfh_port_HANDOFF_FINAL := $(rfh_port_BUILD)/final
HANDOFF_RCX := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_MODES := func shift
rfh_port_HANDOFF_CORNERS := slow fast typical
rfh_top_HANDOFF_CORNERS := slow fast

handoff_cells = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(call liberty_set,TT)))
handoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
rfh_port_handoff_libs = $(call handoff_cells,$(1))
rfh_top_handoff_libs = $(call handoff_cells,$(1)) $(rfh_top_MACRO_LIBS) $(RFH_PORT_VIEWS)/rfh_port_$(1).lib

.PHONY: handoff rfh_port-handoff rfh_top-handoff
handoff: rfh_port-handoff rfh_top-handoff

# constraints of one mode at one corner, from a session that reads the parasitics of that corner
define handoff_sdc
$$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $$(HANDOFF)/$(1)/$(1)_$(3).lib $$($(1)_SDC_$(4)) scripts/handoff.tcl
	ODB=$$($(1)_HANDOFF_ODB) OUT=$$(@D) CORNER_NAME=$(3) SIGNOFF_CORNER=$$(call handoff_corner,$(3)) \
	  MODE=$(2) MODE_SDC=$$($(1)_SDC_$(4)) LIBS="$$(call $(1)_handoff_libs,$(3))" \
	  $$(call router,scripts/handoff.tcl,$$@.log)
	$$(call check_logs,$$@.log)
	test -s $$@
endef

define handoff_level
$(1)-handoff: $$(HANDOFF)/$(1)/manifest.txt

$$(HANDOFF)/$(1)/$(1).view.sdc: $$($(1)_SDC_FUNC)
	mkdir -p $$(@D)
	grep -v "set_driving_cell" $$< > $$@

$$(HANDOFF)/$(1)/$(1).lef: $$($(1)_HANDOFF_FINAL)/$(1).gds scripts/abstract.tcl
	mkdir -p $$(@D)
	ODB=$$($(1)_HANDOFF_ODB) OUT=$$@ $$(call router,scripts/abstract.tcl,$$@.log)
	$$(call check_logs,$$@.log)

$$(HANDOFF)/$(1)/$(1)_%.lib: $$($(1)_HANDOFF_FINAL)/$(1).gds $$(HANDOFF)/$(1)/$(1).view.sdc scripts/handoff.tcl \
    $(if $(filter rfh_top,$(1)),$$(RFH_PORT_VIEWS)/rfh_port_%.lib)
	ODB=$$($(1)_HANDOFF_ODB) OUT=$$(@D) CORNER_NAME=$$* SIGNOFF_CORNER=$$(call handoff_corner,$$*) \
	  RCX_RULES=$$(HANDOFF_RCX) VIEW_SDC=$$(HANDOFF)/$(1)/$(1).view.sdc LIBS="$$(call $(1)_handoff_libs,$$*)" \
	  $$(call router,scripts/handoff.tcl,$$@.log)
	$$(call check_logs,$$@.log)
	test -s $$@ && test -s $$(@D)/$(1)_$$*.spef

$(foreach corner,$($(1)_HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),func,$(corner),FUNC))$(eval $(call handoff_sdc,$(1),shift,$(corner),SHIFT)))

$$(HANDOFF)/$(1)/manifest.txt: $$(HANDOFF)/$(1)/$(1).lef $$(foreach corner,$$($(1)_HANDOFF_CORNERS),$$(HANDOFF)/$(1)/$(1)_$$(corner).lib \
    $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF)/$(1)/$(1).$$(mode).$$(corner).sdc))
	cp $$($(1)_HANDOFF_FINAL)/$(1).gds $$($(1)_HANDOFF_FINAL)/$(1).v $$(@D)/
	cp $$($(1)_SDC_FUNC) $$(@D)/$(1).func.sdc
	cp $$($(1)_SDC_SHIFT) $$(@D)/$(1).shift.sdc
	scripts/handoff_manifest $(1) $$(@D) "$$($(1)_HANDOFF_CORNERS)" > $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach level,rfh_port rfh_top,$(eval $(call handoff_level,$(level))))
