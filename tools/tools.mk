# Team tools: synthesis (gatesyn), place and route (laypnr), simulation (poppy), equivalence (eqcheck)

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Thread counts are pinned: the placer's results depend on them, and the flow is sized for eight.
# synthesis: one Tcl script, settings passed in the environment
SYNTH_THREADS = 4
SYNTH_RUN = $(SYNTH_TOOL) $(TOOLS_DIR)synth.tcl

# place and route: each stage is an OpenROAD Tcl script
PNR_THREADS = 8
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit
# the layout tool's own commands and options, which the layout scripts reach through procs
export LAYOUT_HOOKS = $(TOOLS_DIR)layout.tcl

# grid messages of rails that lost their vias up (beside a memory or at a row's end): the floorplan
# fails on them
PNR_GRID_FAULTS = PDN-0195|PDN-0257

# global routing's overflow and tightest-area lines, shown after the stage
PNR_ROUTE_SUMMARY = GRT-9038|GRT-9011

# placed timing: four modes side by side at two threads each
TIMING_THREADS = 2
PNR_TIMING_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(TIMING_THREADS) -exit
