# Kazanlak-SFTD implementation flow: synthesis, floorplan, scan swap and placement

include tools/tools.mk
include flow/flow.mk

.PHONY: flow synth floorplan scan place check-floorplan pictures clean-flow
.DELETE_ON_ERROR:

flow: place check-floorplan pictures

# synthesis at the slow corner against the functional constraints
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl flow/flow.mk
	@mkdir -p $(dir $@)
	@echo "synthesis: $(SYNTH_TOOL) tools/synth.tcl, log in $(BUILD_DIR)/synth.log"
	@SYNTH_TOP=$(DESIGN) SYNTH_OUT_DIR=$(dir $@) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="$(SYNTH_TIE_HIGH)" SYNTH_TIE_LOW="$(SYNTH_TIE_LOW)" SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(SYNTH_RUN) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; exit 1)
	@cat $(dir $@)results.rpt

# layout stages, one checkpoint each
FLOORPLAN_DB = $(LAYOUT_DIR)/floorplan.odb
SCAN_DB = $(LAYOUT_DIR)/scan.odb
PLACE_DB = $(LAYOUT_DIR)/place.odb
export FLOW_OUT_DIR = $(LAYOUT_DIR)

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/common.tcl flow/flow.mk
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1)

scan: $(SCAN_DB)
$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl flow/common.tcl
	$(PNR_RUN) flow/scan_swap.tcl > $(LAYOUT_DIR)/scan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/scan.log; exit 1)

place: $(PLACE_DB)
$(PLACE_DB): $(SCAN_DB) flow/place.tcl flow/common.tcl
	$(PNR_RUN) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/place.log; exit 1)
	@grep -A3 "^placed timing" $(LAYOUT_DIR)/place.log

# floorplan targets on the placed layout
check-floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py --self-test $(LAYOUT_DIR)/bad
	python3 flow/check_floorplan.py $(LAYOUT_DIR)/place.def

# small pictures of each stage
STAGES = floorplan scan place
pictures: $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).png)
$(BUILD_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_FILE=$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1)

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/synth.log $(LAYOUT_DIR) $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).png)
