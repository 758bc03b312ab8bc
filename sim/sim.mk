# Netlist simulations, the target checks and the equivalence check

SIM_BUILD_DIR = $(BUILD_DIR)/sim
SIM_TIMEOUT = 300

# The placed design stands in until the routed one exists. SIM_DEF names the layout whose netlist is
# written for the simulations, or SIM_NETLIST a netlist written elsewhere.
SIM_DEF ?= $(LAYOUT_DIR)/place.def
SIM_LAYOUT_NETLIST = $(SIM_BUILD_DIR)/netlist.v
SIM_NETLIST ?= $(SIM_LAYOUT_NETLIST)
SIM_RUN = python3 sim/netlist_sim.py

# the scan description that the scan simulation and the target checks read, and the BIST description
# that the BIST simulations follow, at each grade's clk period
SIM_CHAINS_FILE ?= $(SCAN_CHAINS_FILE)
SIM_BIST_FILE ?= $(BIST_DESCRIPTION)
SIM_BIST_1500_FILE ?= $(BIST_DESCRIPTION_1500)

# The layout's delays at the slow corner (the later of each pair) and the fast one (the earlier), from
# extracted wires, for the shift and BIST simulations at their modes' clock periods
SIM_SDF_DIR = $(SIM_BUILD_DIR)/sdf
SIM_SDF_CORNERS = slow fast
SIM_SDF_DELAYS_slow = max
SIM_SDF_DELAYS_fast = min
SIM_SDF_THREADS = 4
SIM_TIMED_TIMEOUT = 3600

# layout and bench figures for the target checks
TARGET_DEF ?= $(LAYOUT_DIR)/place.def
BENCH_REPORT ?= build/signoff/function/report.json

# synthesized netlist by default; the final one through EQUIV_NETLIST
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES = $(BUILD_DIR)/synth/stages
EQUIV_BUDGET = 1800
EQUIV_RUN = python3 tools/equiv.py
equiv equiv-layout equiv-self-test: export RTL_SOURCES := $(RTL_SOURCES)

.PHONY: sim sim-scan sim-reset sim-mbist sim-timed sim-self-test check-targets equiv equiv-layout equiv-self-test

$(SIM_LAYOUT_NETLIST): $(SIM_DEF) sim/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(SIM_DEF) NETLIST_FILE=$@ openroad -no_init -no_splash -exit sim/write_netlist.tcl \
	  > $(SIM_BUILD_DIR)/write_netlist.log 2>&1 || (tail -20 $(SIM_BUILD_DIR)/write_netlist.log; exit 1)

sim: sim-scan sim-reset sim-mbist sim-timed

sim-scan: $(SIM_NETLIST) $(SIM_CHAINS_FILE)
	$(SIM_RUN) scan --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS_FILE) --out $(SIM_BUILD_DIR)/scan --timeout $(SIM_TIMEOUT)

sim-reset: $(SIM_NETLIST)
	$(SIM_RUN) reset --netlist $(SIM_NETLIST) --out $(SIM_BUILD_DIR)/reset --timeout $(SIM_TIMEOUT)

sim-mbist: $(SIM_NETLIST) $(SIM_BIST_FILE)
	$(SIM_RUN) mbist --netlist $(SIM_NETLIST) --bist $(SIM_BIST_FILE) --out $(SIM_BUILD_DIR)/mbist --timeout $(SIM_TIMEOUT)

# shift and BIST with the layout's delays, one run each at each corner
.PRECIOUS: $(SIM_SDF_DIR)/%.sdf
$(SIM_SDF_DIR)/%.sdf: $(SIM_DEF) sim/write_sdf.tcl constraints/func.sdc $(SDC_INCLUDES)
	@mkdir -p $(dir $@)
	SDF_DEF=$(SIM_DEF) SDF_CORNER=$* SDF_FILE=$@ openroad -no_init -no_splash -threads $(SIM_SDF_THREADS) -exit \
	  sim/write_sdf.tcl > $(SIM_SDF_DIR)/$*.log 2>&1 || (tail -20 $(SIM_SDF_DIR)/$*.log; exit 1)

SIM_TIMED_SCAN = $(foreach corner,$(SIM_SDF_CORNERS),sim-scan-$(corner))
SIM_TIMED_MBIST = $(foreach corner,$(SIM_SDF_CORNERS),sim-mbist-$(corner))
SIM_TIMED_MBIST_1500 = $(foreach corner,$(SIM_SDF_CORNERS),sim-mbist-1500-$(corner))
.PHONY: $(SIM_TIMED_SCAN) $(SIM_TIMED_MBIST) $(SIM_TIMED_MBIST_1500)
sim-timed: $(SIM_TIMED_SCAN) $(SIM_TIMED_MBIST) $(SIM_TIMED_MBIST_1500)

$(SIM_TIMED_SCAN): sim-scan-%: $(SIM_NETLIST) $(SIM_CHAINS_FILE) $(SIM_SDF_DIR)/%.sdf
	$(SIM_RUN) scan --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS_FILE) --sdf $(SIM_SDF_DIR)/$*.sdf \
	  --delays $(SIM_SDF_DELAYS_$*) --out $(SIM_BUILD_DIR)/scan_$* --timeout $(SIM_TIMED_TIMEOUT)

$(SIM_TIMED_MBIST): sim-mbist-%: $(SIM_NETLIST) $(SIM_BIST_FILE) $(SIM_SDF_DIR)/%.sdf
	$(SIM_RUN) mbist --netlist $(SIM_NETLIST) --bist $(SIM_BIST_FILE) --sdf $(SIM_SDF_DIR)/$*.sdf \
	  --delays $(SIM_SDF_DELAYS_$*) --out $(SIM_BUILD_DIR)/mbist_$* --timeout $(SIM_TIMED_TIMEOUT)

# BIST of the 1.5 GHz grade: the same netlist and delays with clk at that grade's period
$(SIM_TIMED_MBIST_1500): sim-mbist-1500-%: $(SIM_NETLIST) $(SIM_BIST_1500_FILE) $(SIM_SDF_DIR)/%.sdf
	$(SIM_RUN) mbist --netlist $(SIM_NETLIST) --bist $(SIM_BIST_1500_FILE) --sdf $(SIM_SDF_DIR)/$*.sdf \
	  --delays $(SIM_SDF_DELAYS_$*) --out $(SIM_BUILD_DIR)/mbist_1500_$* --timeout $(SIM_TIMED_TIMEOUT)

# each simulation and check must fail on its bad inputs
sim-self-test: $(SIM_NETLIST) $(SIM_CHAINS_FILE) $(SIM_BIST_FILE) $(SIM_SDF_DIR)/slow.sdf
	$(SIM_RUN) self-test scan --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS_FILE) --out $(SIM_BUILD_DIR)/bad_scan \
	  --timeout $(SIM_TIMEOUT)
	$(SIM_RUN) self-test reset --netlist $(SIM_NETLIST) --out $(SIM_BUILD_DIR)/bad_reset --timeout $(SIM_TIMEOUT)
	$(SIM_RUN) self-test mbist --netlist $(SIM_NETLIST) --bist $(SIM_BIST_FILE) --out $(SIM_BUILD_DIR)/bad_mbist \
	  --timeout $(SIM_TIMEOUT)
	$(SIM_RUN) self-test timed --netlist $(SIM_NETLIST) --bist $(SIM_BIST_FILE) --sdf $(SIM_SDF_DIR)/slow.sdf \
	  --delays $(SIM_SDF_DELAYS_slow) --out $(SIM_BUILD_DIR)/bad_timed --timeout $(SIM_TIMED_TIMEOUT)
	python3 sim/check_targets.py --self-test $(SIM_BUILD_DIR)/bad_targets

check-targets: $(SIM_CHAINS_FILE)
	python3 sim/check_targets.py --def $(TARGET_DEF) --chains $(SIM_CHAINS_FILE) --bench $(BENCH_REPORT)

equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) --out $(BUILD_DIR)/equiv --budget $(EQUIV_BUDGET)

# the netlist of the layout that the simulations use, with the scan chains held off
equiv-layout: $(SIM_LAYOUT_NETLIST)
	$(EQUIV_RUN) --netlist $(SIM_LAYOUT_NETLIST) --stages $(EQUIV_STAGES) --out $(BUILD_DIR)/equiv_layout \
	  --budget $(EQUIV_BUDGET)

equiv-self-test: $(SYNTH_NETLIST)
	$(EQUIV_RUN) --self-test --netlist $(SYNTH_NETLIST) --stages $(EQUIV_STAGES) --out $(BUILD_DIR)/bad_equiv \
	  --budget $(EQUIV_BUDGET)
