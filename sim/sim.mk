# Netlist simulations, the target checks and the equivalence check

SIM_BUILD_DIR = $(BUILD_DIR)/sim
SIM_TIMEOUT = 300

# The placed design stands in until the routed one exists. SIM_DEF names the layout whose netlist is
# written for the simulations, or SIM_NETLIST a netlist written elsewhere.
SIM_DEF ?= $(LAYOUT_DIR)/place.def
SIM_LAYOUT_NETLIST = $(SIM_BUILD_DIR)/netlist.v
SIM_NETLIST ?= $(SIM_LAYOUT_NETLIST)
SIM_RUN = python3 sim/netlist_sim.py

# the scan description that the scan simulation and the target checks read
SIM_CHAINS_FILE ?= $(SCAN_CHAINS_FILE)

# layout and bench figures for the target checks
TARGET_DEF ?= $(LAYOUT_DIR)/place.def
BENCH_REPORT ?= build/signoff/function/report.json

# synthesized netlist by default; the final one through EQUIV_NETLIST
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES = $(BUILD_DIR)/synth/stages
EQUIV_BUDGET = 1800
EQUIV_RUN = python3 tools/equiv.py
equiv equiv-layout equiv-self-test: export RTL_SOURCES := $(RTL_SOURCES)

.PHONY: sim sim-scan sim-reset sim-mbist sim-self-test check-targets equiv equiv-layout equiv-self-test

$(SIM_LAYOUT_NETLIST): $(SIM_DEF) sim/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(SIM_DEF) NETLIST_FILE=$@ openroad -no_init -no_splash -exit sim/write_netlist.tcl \
	  > $(SIM_BUILD_DIR)/write_netlist.log 2>&1 || (tail -20 $(SIM_BUILD_DIR)/write_netlist.log; exit 1)

sim: sim-scan sim-reset sim-mbist

sim-scan: $(SIM_NETLIST) $(SIM_CHAINS_FILE)
	$(SIM_RUN) scan --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS_FILE) --out $(SIM_BUILD_DIR)/scan --timeout $(SIM_TIMEOUT)

sim-reset: $(SIM_NETLIST)
	$(SIM_RUN) reset --netlist $(SIM_NETLIST) --out $(SIM_BUILD_DIR)/reset --timeout $(SIM_TIMEOUT)

sim-mbist: $(SIM_NETLIST)
	$(SIM_RUN) mbist --netlist $(SIM_NETLIST) --out $(SIM_BUILD_DIR)/mbist --timeout $(SIM_TIMEOUT)

# each simulation and check must fail on its bad inputs
sim-self-test: $(SIM_NETLIST) $(SIM_CHAINS_FILE)
	$(SIM_RUN) self-test scan --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS_FILE) --out $(SIM_BUILD_DIR)/bad_scan \
	  --timeout $(SIM_TIMEOUT)
	$(SIM_RUN) self-test reset --netlist $(SIM_NETLIST) --out $(SIM_BUILD_DIR)/bad_reset --timeout $(SIM_TIMEOUT)
	$(SIM_RUN) self-test mbist --netlist $(SIM_NETLIST) --out $(SIM_BUILD_DIR)/bad_mbist --timeout $(SIM_TIMEOUT)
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
