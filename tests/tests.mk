# Core reset in mid-traffic after a cell has taken row 0 of the tracker, on a bench of its own

TESTS_BUILD_DIR = build/tests
TEST_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TEST_MODELS = power/cell_models.sv $(sort $(wildcard rtl/models/*.sv))
TEST_SIMULATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4

RESET_ROW0_BENCH = tests/bench/reset_row0_tb.sv
RESET_ROW0_SOURCES = $(RESET_ROW0_BENCH) $(dir $(RESET_ROW0_BENCH))sftd_bench.svh
RESET_ROW0_DIR = $(TESTS_BUILD_DIR)/reset_row0
RESET_ROW0_VARIANTS = registered reset_held

# grade, case and clk period of each run
RESET_ROW0_RUNS = 1350:tests/cases/reset_row0:0.7407 1500:tests/cases/1500/reset_row0:0.6667

# failure lines that each broken copy must give, with . for a space
RESET_ROW0_FAILS_registered = ^FAIL
RESET_ROW0_FAILS_reset_held = ^FAIL.row.0.of.macro.8 ^FAIL.replay:.first.report

# bench build in folder $(1) from the RTL files $(2)
define reset_row0_build
	@mkdir -p $(1)
	$(TEST_SIMULATOR) --top-module reset_row0_tb -Irtl -I$(dir $(RESET_ROW0_BENCH)) --Mdir $(1)/obj -o bench $(TEST_MODELS) $(2) \
	  $(RESET_ROW0_BENCH) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# Runs bench $(1) on case $(2) at clk period $(3) into log $(4), shows the bench's own lines and sets code
# and verdict, the last line that the bench began with PASS or FAIL.
reset_row0_run = $(1) +verilator+quiet +case=$(2) +period_ns=$(3) > $(4) 2>&1; code=$$?; \
  grep -vE '^(- |%|\[[0-9]+\] %|Aborting)' $(4) | sed 's/^/  /'; \
  verdict=$$(grep -E '^(PASS|FAIL)' $(4) | tail -1)

.PHONY: test-reset-row0 test-reset-row0-self-test
.PRECIOUS: $(RESET_ROW0_DIR)/%/sftd_sram.sv

$(RESET_ROW0_DIR)/rtl/obj/bench: $(TEST_MODELS) $(TEST_RTL) $(RESET_ROW0_SOURCES) design.json
	$(call reset_row0_build,$(RESET_ROW0_DIR)/rtl,$(TEST_RTL))

$(RESET_ROW0_DIR)/%/sftd_sram.sv: rtl/sftd_sram.sv tests/bench/broken_gate.py
	python3 tests/bench/broken_gate.py $* $< $@

$(RESET_ROW0_DIR)/%/obj/bench: $(RESET_ROW0_DIR)/%/sftd_sram.sv $(TEST_MODELS) $(TEST_RTL) $(RESET_ROW0_SOURCES)
	$(call reset_row0_build,$(RESET_ROW0_DIR)/$*,$(subst rtl/sftd_sram.sv,$<,$(TEST_RTL)))

# Each build takes four cores, so the builds run one after the other under make -j as well.
$(RESET_ROW0_DIR)/registered/obj/bench: | $(RESET_ROW0_DIR)/rtl/obj/bench
$(RESET_ROW0_DIR)/reset_held/obj/bench: | $(RESET_ROW0_DIR)/registered/obj/bench

test-reset-row0: $(RESET_ROW0_DIR)/rtl/obj/bench
	@status=0; for run in $(RESET_ROW0_RUNS); do set -- $$(echo $$run | tr : ' '); \
	  echo "reset_row0, grade $$1, clk at $$3 ns:"; \
	  $(call reset_row0_run,$<,$$2,$$3,$(RESET_ROW0_DIR)/rtl/run_$$1.log); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != PASS ]; then \
	    echo "test-reset-row0: grade $$1 did not pass (exit $$code)"; status=1; fi; \
	done; exit $$status

# The self-test builds the bench against copies of the SRAM wrapper whose macro clock gates stay shut
# through the reset, and passes only if the bench fails on every copy.
test-reset-row0-self-test: $(foreach variant,$(RESET_ROW0_VARIANTS),$(RESET_ROW0_DIR)/$(variant)/obj/bench)
	@status=0; \
	$(foreach variant,$(RESET_ROW0_VARIANTS),echo "reset_row0 on the wrapper copy with the $(variant) gate enable:"; \
	  $(call reset_row0_run,$(RESET_ROW0_DIR)/$(variant)/obj/bench,tests/cases/reset_row0,0.7407,$(RESET_ROW0_DIR)/$(variant)/run.log); \
	  missing=""; for line in $(RESET_ROW0_FAILS_$(variant)); do \
	    grep -qE "$$line" $(RESET_ROW0_DIR)/$(variant)/run.log || missing="$$missing $$line"; done; \
	  if [ $$code -ne 0 ] && [ "$$verdict" != "$${verdict#FAIL}" ] && [ -z "$$missing" ]; then \
	    echo "test-reset-row0-self-test: the bench fails on the $(variant) gate, as it must"; \
	  else echo "test-reset-row0-self-test: the bench did not fail on the $(variant) gate as expected (exit $$code,$$missing)"; \
	    status=1; fi;) \
	exit $$status

# The same bench on a netlist at both grades, without the layout's delays. The fault it covers is one of
# the reset sequence, the timed runs of the frame reference bench cover the tracker's paths, and a timed run
# of this long case would take about an hour a grade.
RESET_ROW0_NETLIST ?= $(SIM_LAYOUT_NETLIST)
RESET_ROW0_NETLIST_DIR ?= $(SIM_BUILD_DIR)/reset_row0
RESET_ROW0_NETLIST_TIMEOUT = 1200

.PHONY: test-reset-row0-netlist
test-reset-row0-netlist: $(RESET_ROW0_NETLIST) $(RESET_ROW0_SOURCES)
	@status=0; for run in $(RESET_ROW0_RUNS); do set -- $$(echo $$run | tr : ' '); \
	  echo "reset_row0 on $(RESET_ROW0_NETLIST), grade $$1, clk at $$3 ns:"; \
	  $(SIM_RUN) bench --bench $(RESET_ROW0_BENCH) --top reset_row0_tb --include $(dir $(RESET_ROW0_BENCH)) --word '' \
	    --netlist $(RESET_ROW0_NETLIST) --out $(RESET_ROW0_NETLIST_DIR)/grade_$$1 --timeout $(RESET_ROW0_NETLIST_TIMEOUT) \
	    +case=$(CURDIR)/$$2 +period_ns=$$3 || { echo "test-reset-row0-netlist: grade $$1 did not pass"; status=1; }; \
	done; exit $$status
