# Kazanlak-SFTD implementation flow: synthesis, floorplan, scan, placement, clock trees, routing and GDS

include tools/tools.mk
include flow/flow.mk

.PHONY: flow synth floorplan scan place cts global-route route eco scan-chains place-timing check-floorplan pictures clean-flow handoff FORCE
.DELETE_ON_ERROR:
FORCE:

flow: place check-floorplan scan-chains place-timing cts-timing route-timing gds pictures

# Each stage depends on its stamp alone. The stamp is rewritten when the content of the stage's
# inputs or settings changes, so that new file dates after a checkout redo nothing.
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = python3 flow/stamp.py $@ $(foreach name,$(2),--setting '$(name)=$($(name))') $(1)
# stamps made by pattern rules stay between runs
.PRECIOUS: $(STAMP_DIR)/place_timing_%.sum $(STAMP_DIR)/picture_%.sum
KIT_SETTINGS = PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS
FLOW_SDC_FILES = $(FLOW_SDC) $(SDC_INCLUDES)

# synthesis at the slow corner against the functional constraints
SYNTH_INPUTS = $(RTL_SOURCES) $(SYNTH_SDC) $(SDC_INCLUDES) tools/synth.tcl
SYNTH_SETTINGS = DESIGN SYNTH_TOOL $(KIT_SETTINGS) SYNTH_DONT_USE SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_BLACKBOXES \
  SYNTH_SDC_DIR
$(STAMP_DIR)/synth.sum: $(SYNTH_INPUTS) FORCE
	@$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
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
LAYOUT_SETTINGS = DESIGN PNR_TOOL PNR_THREADS $(KIT_SETTINGS) FLOW_SDC

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl flow/power_grid.tcl flow/common.tcl $(LAYOUT_HOOKS) $(FLOW_SDC_FILES)
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) TAP_CELL $(sort $(filter FLOOR_% GRID_%,$(.VARIABLES)))
$(STAMP_DIR)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	@$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1)
	@! grep -E "$(PNR_GRID_FAULTS)" $(LAYOUT_DIR)/floorplan.log || (echo "floorplan: the grid left rails without vias"; \
	  rm -f $@; exit 1)

SCAN_INPUTS = $(FLOORPLAN_DB) flow/scan_swap.tcl flow/common.tcl $(LAYOUT_HOOKS) $(FLOW_SDC_FILES)
SCAN_SETTINGS = $(LAYOUT_SETTINGS) SCAN_KEEP_PLAIN
$(STAMP_DIR)/scan.sum: $(SCAN_INPUTS) FORCE
	@$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

scan: $(SCAN_DB)
$(SCAN_DB): $(STAMP_DIR)/scan.sum
	$(PNR_RUN) flow/scan_swap.tcl > $(LAYOUT_DIR)/scan.log 2>&1 || (tail -20 $(LAYOUT_DIR)/scan.log; exit 1)

PLACE_INPUTS = $(SCAN_DB) flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(LAYOUT_HOOKS) $(FLOW_SDC_FILES)
PLACE_SETTINGS = $(LAYOUT_SETTINGS) SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_BAND PLACE_DENSITY PLACE_DONT_USE PLACE_SEED \
  PLACE_PORT_REGISTER_PORTS
$(STAMP_DIR)/place.sum: $(PLACE_INPUTS) FORCE
	@$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

place: $(PLACE_DB)
$(PLACE_DB): $(STAMP_DIR)/place.sum
	$(PNR_RUN) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 || (tail -20 $(LAYOUT_DIR)/place.log; exit 1)
	@grep "^scan stitch" $(LAYOUT_DIR)/place.log
	@grep -A2 "^placed timing" $(LAYOUT_DIR)/place.log

CTS_DB = $(LAYOUT_DIR)/cts.odb
CTS_INPUTS = $(PLACE_DB) flow/cts.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/test_modes.tcl $(wildcard constraints/*.sdc)
CTS_SETTINGS = $(LAYOUT_SETTINGS) FAST_LIBS PLACE_DONT_USE CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW \
  CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_HOLD_CELLS CTS_HOLD_MARGIN HOLD_TEST_MODES FLOOR_HALO
$(STAMP_DIR)/cts.sum: $(CTS_INPUTS) FORCE
	@$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

cts: $(CTS_DB)
$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(PNR_RUN) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1 || (tail -20 $(LAYOUT_DIR)/cts.log; exit 1)
	@grep -A3 "^timing after the clock tree" $(LAYOUT_DIR)/cts.log

GROUTE_DB = $(LAYOUT_DIR)/global_route.odb
GROUTE_INPUTS = $(CTS_DB) flow/global_route.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/test_modes.tcl $(wildcard constraints/*.sdc)
GROUTE_SETTINGS = $(CTS_SETTINGS) FLOOR_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN
$(STAMP_DIR)/global_route.sum: $(CTS_DB) FORCE
	@$(call stamp,$(LAYOUT_DIR)/cts.def $(filter-out $(CTS_DB),$(GROUTE_INPUTS)),$(GROUTE_SETTINGS))

global-route: $(GROUTE_DB)
$(GROUTE_DB): $(STAMP_DIR)/global_route.sum
	$(PNR_RUN) flow/global_route.tcl > $(LAYOUT_DIR)/global_route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/global_route.log; exit 1)
	@grep -A3 "^timing after repair on global routes" $(LAYOUT_DIR)/global_route.log
	@grep -E "$(PNR_ROUTE_SUMMARY)" $(LAYOUT_DIR)/global_route.log | tail -3

ROUTE_DB = $(LAYOUT_DIR)/route.odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
ROUTE_INPUTS = $(GROUTE_DB) flow/route.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/test_modes.tcl $(wildcard constraints/*.sdc)
ROUTE_SETTINGS = $(GROUTE_SETTINGS) ROUTE_TIME_LIMIT ROUTE_FILL_CELLS FINAL_DIR
$(STAMP_DIR)/route.sum: $(GROUTE_DB) FORCE
	@$(call stamp,$(LAYOUT_DIR)/global_route.def $(filter-out $(GROUTE_DB),$(ROUTE_INPUTS)),$(ROUTE_SETTINGS))

route: $(ROUTE_DB)
$(ROUTE_DB): $(STAMP_DIR)/route.sum
	$(PNR_RUN) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/route.log; exit 1)
	@grep -A3 "^timing on extracted wires" $(LAYOUT_DIR)/route.log

# The routed block's parasitics, extracted as the sign-off timer extracts them, for the ECO stage
ROUTE_SPEF = $(LAYOUT_DIR)/route.spef
$(ROUTE_SPEF): $(ROUTE_DB) flow/write_spef.tcl
	HANDOFF_DEF=$(LAYOUT_DIR)/route.def HANDOFF_DIR=$(LAYOUT_DIR) HANDOFF_SPEF_NAMES=route \
	  $(SIGNOFF_TIMER) flow/write_spef.tcl > $(LAYOUT_DIR)/route_spef.log 2>&1 || (tail -20 $(LAYOUT_DIR)/route_spef.log; exit 1)

# ECO on the routed database: threshold swaps on the last setup misses, then the final views
ECO_DB = $(LAYOUT_DIR)/eco.odb
ECO_INPUTS = $(ROUTE_SPEF) flow/eco.tcl flow/common.tcl $(LAYOUT_HOOKS) $(wildcard constraints/*.sdc)
ECO_SETTINGS = $(ROUTE_SETTINGS) ECO_MOVES ECO_SETUP_MARGIN PLACE_DONT_USE CTS_HOLD_CELLS
$(STAMP_DIR)/eco.sum: $(ROUTE_SPEF) FORCE
	@$(call stamp,$(LAYOUT_DIR)/route.def $(ECO_INPUTS),$(ECO_SETTINGS))

eco: $(ECO_DB)
$(ECO_DB): $(STAMP_DIR)/eco.sum
	$(PNR_RUN) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco.log; exit 1)
	@grep -A3 "^timing on the routed block" $(LAYOUT_DIR)/eco.log
	@grep -A3 "^timing after the ECO" $(LAYOUT_DIR)/eco.log
	@grep "^eco:" $(LAYOUT_DIR)/eco.log

# the routed database that the final views, checks and simulations read
FINAL_STAGE_DB = $(ECO_DB)

# Timing after the clock tree and after routing in every mode, read by the sign-off timer one corner
# a session: setup at the slow corner, hold at the fast one. Each stage adds its lines to the run table.
STAGE_TIMING_CORNERS = slow fast
STAGE_TIMING_RUNS = $(foreach mode,$(PLACE_TIMING_MODES),$(foreach corner,$(STAGE_TIMING_CORNERS),$(mode)-$(corner)))
RUN_TABLE = $(BUILD_DIR)/runs.csv
.PRECIOUS: $(LAYOUT_DIR)/cts_timing_%.tsv $(LAYOUT_DIR)/route_timing_%.tsv

$(LAYOUT_DIR)/cts_timing_%.tsv: $(CTS_DB) flow/stage_timing.tcl flow/port_clocks.tcl $(wildcard constraints/*.sdc)
	TIMING_DEF=$(LAYOUT_DIR)/cts.def TIMING_MODE=$(firstword $(subst -, ,$*)) TIMING_CORNER=$(lastword $(subst -, ,$*)) \
	TIMING_PARASITICS=placement TIMING_OUT=$(basename $@) $(SIGNOFF_TIMER) flow/stage_timing.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)

$(LAYOUT_DIR)/route_timing_%.tsv: $(FINAL_STAGE_DB) flow/stage_timing.tcl flow/macro_clocks.tcl flow/port_clocks.tcl \
  $(wildcard constraints/*.sdc)
	TIMING_DEF=$(FINAL_DEF) TIMING_MODE=$(firstword $(subst -, ,$*)) TIMING_CORNER=$(lastword $(subst -, ,$*)) \
	TIMING_PARASITICS=extracted TIMING_OUT=$(basename $@) $(SIGNOFF_TIMER) flow/stage_timing.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)

.PHONY: cts-timing route-timing
cts-timing: $(LAYOUT_DIR)/cts_timing.done
$(LAYOUT_DIR)/cts_timing.done: $(foreach run,$(STAGE_TIMING_RUNS),$(LAYOUT_DIR)/cts_timing_$(run).tsv) flow/run_table.py
	python3 flow/run_table.py $(LAYOUT_DIR) $(RUN_TABLE) cts
	@touch $@

route-timing: $(LAYOUT_DIR)/route_timing.done
$(LAYOUT_DIR)/route_timing.done: $(foreach run,$(STAGE_TIMING_RUNS),$(LAYOUT_DIR)/route_timing_$(run).tsv) flow/run_table.py
	python3 flow/run_table.py $(LAYOUT_DIR) $(RUN_TABLE) route
	@touch $@

# GDS from the final DEF with the kit's cell layouts; the SRAMs stay black boxes
GDS_FILE = $(FINAL_DIR)/$(DESIGN).gds
empty :=
space := $(empty) $(empty)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
.PHONY: gds
gds: $(GDS_FILE)
$(GDS_FILE): $(FINAL_STAGE_DB) flow/gds.py
	python3 flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --black-box '^($(subst $(space),|,$(MACROS)))$$' \
	  --out $(FINAL_DIR)/$(DESIGN).new.gds > $(FINAL_DIR)/gds.log 2>&1 || (cat $(FINAL_DIR)/gds.log; exit 1)
	@mv $(FINAL_DIR)/$(DESIGN).new.gds $@
	@cat $(FINAL_DIR)/gds.log

# scan chains traced from the placed layout, held to the scan rules and written as a hand-off view
SCAN_CHAINS_FILE = $(BUILD_DIR)/scan/chains.txt
SCAN_CHAINS_INPUTS = $(LAYOUT_DIR)/place.def flow/write_scan_def.py
$(STAMP_DIR)/scan_chains.sum: $(PLACE_DB) FORCE
	@$(call stamp,$(SCAN_CHAINS_INPUTS),CELL_LEFS MACRO_LEFS SCAN_CHAINS SCAN_KEEP_PLAIN)

scan-chains: $(SCAN_CHAINS_FILE)
$(SCAN_CHAINS_FILE): $(STAMP_DIR)/scan_chains.sum
	python3 flow/write_scan_def.py --self-test $(BUILD_DIR)/scan/bad
	python3 flow/write_scan_def.py $(LAYOUT_DIR)/place.def $@.new
	@mv $@.new $@

# Placed timing in every mode, one session each, read by the layout tool and by the sign-off timer.
# The layout tool reads the BIST mode over 100 ps worse than the sign-off timer on paths that its
# case analysis does not reach, so both readings are kept and the target is judged by sign-off's.
PLACE_TIMING = $(LAYOUT_DIR)/place_timing.txt
TIMING_READERS = layout signoff
TIMING_RUNS = $(foreach mode,$(PLACE_TIMING_MODES),$(foreach reader,$(TIMING_READERS),$(mode)-$(reader)))
TIMING_INPUTS = $(PLACE_DB) flow/place_timing.tcl flow/common.tcl $(LAYOUT_HOOKS) $(wildcard constraints/*.sdc)
timing_runner = $(if $(filter %-signoff,$(1)),$(SIGNOFF_TIMER),$(PNR_TIMING_RUN))
$(STAMP_DIR)/place_timing_%.sum: $(TIMING_INPUTS) FORCE
	@$(call stamp,$(LAYOUT_DIR)/place.def $(filter-out $(PLACE_DB),$(TIMING_INPUTS)),PNR_TOOL SIGNOFF_TIMER TIMING_THREADS $(KIT_SETTINGS))

$(LAYOUT_DIR)/place_timing_%.tsv: $(STAMP_DIR)/place_timing_%.sum
	TIMING_MODE=$(firstword $(subst -, ,$*)) TIMING_NAME=$* $(call timing_runner,$*) flow/place_timing.tcl \
	  > $(LAYOUT_DIR)/place_timing_$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/place_timing_$*.log; exit 1)

place-timing: $(PLACE_TIMING)
$(PLACE_TIMING): $(foreach run,$(TIMING_RUNS),$(LAYOUT_DIR)/place_timing_$(run).tsv) flow/place_timing.py
	python3 flow/place_timing.py $(LAYOUT_DIR) $@

# floorplan targets on the placed layout
check-floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py --self-test $(LAYOUT_DIR)/bad
	python3 flow/check_floorplan.py $(LAYOUT_DIR)/place.def

# small pictures of each stage
STAGES = floorplan scan place cts route
pictures: $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).png) $(BUILD_DIR)/grid.png
$(STAMP_DIR)/picture_%.sum: $(LAYOUT_DIR)/%.odb flow/picture.tcl FORCE
	@$(call stamp,$(LAYOUT_DIR)/$*.def flow/picture.tcl,CELL_LEFS MACRO_LEFS TECH_LEF)

$(BUILD_DIR)/%.png: $(STAMP_DIR)/picture_%.sum
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_FILE=$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1)

# the routed layout's power grid below M9, over the memories and cells
$(STAMP_DIR)/picture_grid.sum: $(FINAL_STAGE_DB) flow/picture.tcl FORCE
	@$(call stamp,$(FINAL_DEF) flow/picture.tcl,CELL_LEFS MACRO_LEFS TECH_LEF)

$(BUILD_DIR)/grid.png: $(STAMP_DIR)/picture_grid.sum
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ PICTURE_GRID=1 \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/grid_picture.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/grid_picture.log; exit 1)

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/synth.log $(LAYOUT_DIR) $(FINAL_DIR) $(BUILD_DIR)/scan $(STAMP_DIR) \
	  $(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).png)

# Project checks on the routed layout: the feed points of the drop analysis, at the bump sites on the
# grid's M9 straps,
# and the routed timing lines held to no overflow, no router violation and no negative slack.
POWER_SOURCES = $(LAYOUT_DIR)/power_sources.toml
$(POWER_SOURCES): $(FLOORPLAN_DB) flow/power_sources.py
	python3 flow/power_sources.py $(LAYOUT_DIR)/floorplan.def $@

$(FINAL_DEF): $(FINAL_STAGE_DB)
	@test -f $@

# Drop of one rail on a layout, for sizing the grid: the instance power of a sign-off power run with
# the memories' stated power, fed at the bump points. IR_SHORT names layers taken as ideal, and
# IR_GRID a grid script that replaces the layout's own.
IR_DEF ?= $(FINAL_DEF)
IR_NET ?= VDD
IR_SHORT ?=
IR_GRID ?=
IR_SOURCES ?= signoff/power_sources.toml
IR_THREADS ?= 2
IR_MACRO_MW = $(shell python3 -c "import tomllib; print(' '.join(f'{k} {v}' for k, v in \
  tomllib.load(open('signoff/sftd.limits.toml', 'rb'))['power']['macro_mw'].items()))")
.PHONY: ir-study
ir-study:
	@test -f "$(IR_POWER)" || (echo "ir-study: IR_POWER names no instance power file"; exit 1)
	@mkdir -p $(dir $(IR_OUT))
	IR_DEF=$(IR_DEF) IR_NET=$(IR_NET) IR_SHORT="$(IR_SHORT)" IR_GRID=$(IR_GRID) IR_SOURCES=$(IR_SOURCES) \
	IR_POWER=$(IR_POWER) IR_MACRO_MW="$(IR_MACRO_MW)" IR_OUT=$(IR_OUT) \
	openroad -no_init -no_splash -threads $(IR_THREADS) -exit flow/ir_study.tcl > $(IR_OUT).log 2>&1 \
	  || (tail -20 $(IR_OUT).log; exit 1)
	@grep -A9 "IR report" $(IR_OUT).log | grep -E "Net|Worstcase IR|Percentage"

MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
# In shift, scan_en holds every SRAM clock gate open, and the timer passes no edge through a gate whose test
# enable is held at 1, so the SRAM clock pins have no arrival in its reading there.
MACRO_UNCLOCKED_MODES = shift
.PHONY: check-routed
check-routed: route-timing
	python3 flow/check_routed.py --self-test $(BUILD_DIR)/bad_routed
	python3 flow/check_routed.py $(RUN_TABLE)
	python3 flow/check_macro_clocks.py $(LAYOUT_DIR) --self-test $(BUILD_DIR)/bad_macro_clocks --libs $(MACRO_LIBS)
	python3 flow/check_macro_clocks.py $(LAYOUT_DIR) --libs $(MACRO_LIBS) --unclocked-modes $(MACRO_UNCLOCKED_MODES) \
	  > $(LAYOUT_DIR)/macro_clocks.txt \
	  || (cat $(LAYOUT_DIR)/macro_clocks.txt; exit 1)
	@cat $(LAYOUT_DIR)/macro_clocks.txt
	python3 flow/check_port_clocks.py $(LAYOUT_DIR) --distance $(PORT_REGISTER_DISTANCE) --self-test $(BUILD_DIR)/bad_port_clocks
	python3 flow/check_port_clocks.py $(LAYOUT_DIR) --distance $(PORT_REGISTER_DISTANCE) > $(LAYOUT_DIR)/port_clocks.txt \
	  || (cat $(LAYOUT_DIR)/port_clocks.txt; exit 1)
	@cat $(LAYOUT_DIR)/port_clocks.txt

# The scan description of the final layout, whose repair may resize the lockup latches, is the
# hand-off view that the scan simulation and the target checks read.
FINAL_CHAINS_FILE = $(BUILD_DIR)/scan/chains_final.txt
$(FINAL_CHAINS_FILE): $(FINAL_DEF) flow/write_scan_def.py
	python3 flow/write_scan_def.py $(FINAL_DEF) $@.new
	@mv $@.new $@

include flow/test.mk

# netlist simulations, target checks and equivalence, all on the routed layout
SIM_DEF = $(FINAL_DEF)
TARGET_DEF = $(FINAL_DEF)
SIM_CHAINS_FILE = $(FINAL_CHAINS_FILE)
include tools/sim.mk
include sim/sim.mk
include flow/handoff.mk
include tests/tests.mk
include tests/frame_ref.mk
include tests/lanes.mk
include tests/bist_status.mk

# The test command of every landing: the model's self-test and the RTL proofs, the RTL checks of the
# sign-off command (bench and mutants) for both speed grades, the project's own benches, the flow at full size
# through routing with its floorplan, scan and routed checks, the equivalence of the routed netlist to the
# RTL, and the early sign-off run of both grades on the placed DEF.
SIGNOFF_CONFIGS = signoff/sftd.toml signoff/sftd_1500.toml
SIGNOFF_CORES = 8
SIGNOFF_FUNCTION_CORES = $(SIGNOFF_CORES)
.PHONY: test test-model test-function test-layout test-early signoff

# The RTL checks of both grades run beside the flow and the RTL benches, four cores each against the
# flow's eight; the flow's timing runs of two threads each fill the other job slots.
test: test-model
	$(MAKE) --no-print-directory -j 4 test-function test-layout test-cases SIGNOFF_FUNCTION_CORES=4

test-layout: flow $(POWER_SOURCES) check-routed equiv-layout
	$(MAKE) --no-print-directory test-early

test-model:
	python3 -m pytest -q tests

.PHONY: test-cases
test-cases: test-reset-row0 test-reset-row0-self-test test-frame-ref test-lanes test-lanes-self-test \
  test-bist-status test-bist-status-self-test test-tap-release test-tap-release-self-test

# both grades side by side, each in its own folder
FUNCTION_RUNS = $(foreach config,$(SIGNOFF_CONFIGS),function-$(basename $(notdir $(config))))
.PHONY: $(FUNCTION_RUNS)
test-function:
	$(MAKE) --no-print-directory -k -j 2 $(FUNCTION_RUNS)

$(FUNCTION_RUNS): function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_FUNCTION_CORES) \
	  --out build/signoff/function_$*

# the early runs of both grades side by side, four cores each
SIGNOFF_EARLY_CORES = 4
EARLY_RUNS = $(foreach config,$(SIGNOFF_CONFIGS),early-$(basename $(notdir $(config))))
.PHONY: $(EARLY_RUNS)
test-early: $(PLACE_DB)
	$(MAKE) --no-print-directory -k -j 2 $(EARLY_RUNS)

$(EARLY_RUNS): early-%: $(PLACE_DB)
	signoff run signoff/$*.toml --early $(LAYOUT_DIR)/place.def -j $(SIGNOFF_EARLY_CORES) --out build/signoff/early_$*

# The flow with its hand-off views, the project's own checks, benches and simulations, then the whole
# sign-off run of each grade alone, one after the other, and the checks that read their figures.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_INPUTS = flow $(POWER_SOURCES) check-routed handoff bist-description sim sim-self-test equiv-layout \
  equiv-self-test test-cases
.PHONY: signoff-inputs signoff-runs netlist-benches
signoff-inputs: $(SIGNOFF_INPUTS)

# The netlist simulations of the benches with the layout's delays take four cores for over an hour, so they
# run beside the sign-off runs, which take eight.
signoff:
	$(MAKE) --no-print-directory -j 4 signoff-inputs
	$(MAKE) --no-print-directory -j 2 signoff-runs netlist-benches

signoff-runs:
	@status=0; for config in $(SIGNOFF_CONFIGS); do echo "signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)"; \
	  signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do name=$$(basename $$config .toml); \
	  $(MAKE) --no-print-directory check-targets BENCH_REPORT=build/signoff/$$name/report.json || status=1; done; \
	exit $$status

netlist-benches: test-reset-row0-netlist test-frame-ref-netlist
