# Hand-off views of the routed block, each read back by a tool that uses it

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_WORK = $(HANDOFF_DIR)/work
.PRECIOUS: $(HANDOFF_STAMPS)/liberty_%.sum $(HANDOFF_STAMPS)/sdc_%.sum

# the routed layout, as the route stage leaves it
FINAL_DB = $(FINAL_DIR)/$(DESIGN).odb
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN).v
$(filter-out $(FINAL_STAGE_DB),$(FINAL_DB) $(FINAL_NETLIST)): $(FINAL_STAGE_DB)
	@test -f $@

# The top level lands its bumps on the M9 straps, so VDD and VSS are pins there and every
# routing layer below is blocked.
HANDOFF_SUPPLY_LAYER = M9
# the modes of both speed grades; the 1.5 GHz grade's functional and BIST modes end in _1500, and its
# scan modes are the 1.35 GHz grade's
HANDOFF_MODES = func shift capture mbist func_1500 mbist_1500
# timing models: the functional and BIST modes of each grade and scan shift, at both corners
HANDOFF_LIBERTY_MODES = func mbist shift func_1500 mbist_1500
HANDOFF_LIBERTY_CORNERS = slow fast
HANDOFF_SPEF_CORNERS = slow typical fast
TYPICAL_LIBS = $(foreach vt,L R SL,$(subst _SS_,_TT_,$(call vt_libs,$(vt)))) \
  $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)

HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_LIBERTY_CORNERS),\
  $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_LVS_NETLIST = $(HANDOFF_DIR)/$(DESIGN)_physical.v
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

# settings of every timer session that loads all corners
handoff_timer_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)" \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))")
# a tool run with its log, whose tail shows on failure
logged = > $(HANDOFF_WORK)/$(1).log 2>&1 || (tail -30 $(HANDOFF_WORK)/$(1).log; exit 1)

.PHONY: handoff handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
handoff: handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc $(FINAL_DB) $(FINAL_DEF) \
  $(GDS_FILE) $(FINAL_NETLIST)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_LVS_NETLIST) $(HANDOFF_SPEF) \
	  $(HANDOFF_SDC))

# LEF abstract
handoff-lef: $(HANDOFF_LEF) $(HANDOFF_WORK)/abstract.ok
$(HANDOFF_STAMPS)/abstract.sum: $(FINAL_DEF) $(FINAL_DB) FORCE
	@$(call stamp,$(FINAL_DEF) flow/write_abstract.tcl,PNR_TOOL HANDOFF_SUPPLY_LAYER)

$(HANDOFF_LEF): $(HANDOFF_STAMPS)/abstract.sum
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$@ HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
	$(PNR_RUN) flow/write_abstract.tcl $(call logged,abstract)

$(HANDOFF_WORK)/abstract.ok: $(HANDOFF_LEF) $(FINAL_NETLIST) $(FINAL_DEF) flow/check_abstract.tcl flow/handoff_common.tcl
	HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_DEF=$(FINAL_DEF) \
	HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) $(SIGNOFF_TIMER) flow/check_abstract.tcl $(call logged,check_abstract)
	@grep "^check_abstract" $(HANDOFF_WORK)/check_abstract.log
	@touch $@

# parasitics, one file a corner
handoff-spef: $(HANDOFF_SPEF)
$(HANDOFF_STAMPS)/spef.sum: $(FINAL_DEF) FORCE
	@$(call stamp,$(FINAL_DEF) flow/write_spef.tcl,SIGNOFF_TIMER $(KIT_SETTINGS) HANDOFF_SPEF_CORNERS)

$(HANDOFF_SPEF) &: $(HANDOFF_STAMPS)/spef.sum
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DEF=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)" \
	$(SIGNOFF_TIMER) flow/write_spef.tcl $(call logged,spef)

# netlist with taps, fill and supplies, for LVS
handoff-netlist: $(HANDOFF_LVS_NETLIST) $(HANDOFF_WORK)/netlist.ok
$(HANDOFF_STAMPS)/netlist.sum: $(FINAL_DEF) $(FINAL_DB) FORCE
	@$(call stamp,$(FINAL_DEF) flow/write_netlist.tcl,PNR_TOOL)

$(HANDOFF_LVS_NETLIST): $(HANDOFF_STAMPS)/netlist.sum
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl $(call logged,netlist)

$(HANDOFF_WORK)/netlist.ok: $(HANDOFF_LVS_NETLIST) $(FINAL_DEF) flow/check_netlist.tcl flow/handoff_common.tcl
	HANDOFF_NETLIST=$(HANDOFF_LVS_NETLIST) HANDOFF_DEF=$(FINAL_DEF) \
	$(SIGNOFF_TIMER) flow/check_netlist.tcl $(call logged,check_netlist)
	@grep "^check_netlist" $(HANDOFF_WORK)/check_netlist.log
	@touch $@

# SDC of each mode, written from the project's constraints on the routed layout with its trees
# propagated, then read on the final netlist, where it must match every object and give the
# same slack at every endpoint
handoff-sdc: $(HANDOFF_SDC) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).ok)
SDC_VIEW_INPUTS = $(HANDOFF_STAMPS)/spef.sum $(wildcard constraints/*.sdc) $(SYNTH_SDC_DIR)/sdc.tcl flow/write_sdc.tcl \
  flow/handoff_common.tcl
$(HANDOFF_STAMPS)/sdc_%.sum: $(HANDOFF_SPEF) FORCE
	@$(call stamp,$(SDC_VIEW_INPUTS),SIGNOFF_TIMER $(KIT_SETTINGS) TYPICAL_LIBS FAST_LIBS)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_STAMPS)/sdc_%.sum
	HANDOFF_MODE=$* HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SDC=$@ HANDOFF_SUMMARY=$(HANDOFF_WORK)/sdc_$*.slack \
	$(handoff_timer_env) $(SIGNOFF_TIMER) flow/write_sdc.tcl $(call logged,sdc_$*)

$(HANDOFF_WORK)/sdc_%.ok: $(HANDOFF_DIR)/$(DESIGN)_%.sdc $(HANDOFF_SPEF) $(FINAL_NETLIST) flow/check_sdc.tcl \
  flow/handoff_common.tcl
	HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_REFERENCE=$(HANDOFF_WORK)/sdc_$*.slack \
	$(handoff_timer_env) $(SIGNOFF_TIMER) flow/check_sdc.tcl $(call logged,check_sdc_$*)
	@grep "^check_sdc" $(HANDOFF_WORK)/check_sdc_$*.log
	@touch $@

# Timing models of each mode, one corner a session, from the mode's delivered SDC, and each mode's pair
# read back once
handoff-liberty: $(HANDOFF_LIBERTY) $(foreach mode,$(HANDOFF_LIBERTY_MODES),$(HANDOFF_WORK)/liberty_$(mode).ok)

define liberty_rules
$$(HANDOFF_STAMPS)/liberty_$(1)_$(2).sum: $$(HANDOFF_DIR)/$$(DESIGN)_$(1).sdc $$(HANDOFF_SPEF) FORCE
	@$$(call stamp,$$(HANDOFF_STAMPS)/spef.sum $$(HANDOFF_DIR)/$$(DESIGN)_$(1).sdc flow/write_liberty.tcl \
	  flow/handoff_common.tcl,SIGNOFF_TIMER $$(KIT_SETTINGS) HANDOFF_LIBS_$(2))

$$(HANDOFF_DIR)/$$(DESIGN)_$(1)_$(2).lib: $$(HANDOFF_STAMPS)/liberty_$(1)_$(2).sum
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_DEF=$$(FINAL_DEF) \
	HANDOFF_SDC=$$(HANDOFF_DIR)/$$(DESIGN)_$(1).sdc HANDOFF_LIBERTY=$$@ HANDOFF_DIR=$$(HANDOFF_DIR) \
	HANDOFF_WORK=$$(HANDOFF_WORK) $$(SIGNOFF_TIMER) flow/write_liberty.tcl $$(call logged,liberty_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_LIBERTY_MODES),$(foreach corner,$(HANDOFF_LIBERTY_CORNERS),\
  $(eval $(call liberty_rules,$(mode),$(corner)))))

$(HANDOFF_WORK)/liberty_%.ok: $(HANDOFF_LEF) $(FINAL_NETLIST) flow/check_liberty.tcl flow/handoff_common.tcl \
  $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_%_$(corner).lib)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(FINAL_NETLIST) \
	HANDOFF_LIBERTY_PREFIX=$(DESIGN)_$* HANDOFF_LIBERTY_CORNERS="$(HANDOFF_LIBERTY_CORNERS)" \
	$(SIGNOFF_TIMER) flow/check_liberty.tcl $(call logged,check_liberty_$*)
	@grep "^check_liberty" $(HANDOFF_WORK)/check_liberty_$*.log
	@touch $@
