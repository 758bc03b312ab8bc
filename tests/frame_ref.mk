# Wide and close frame_ref pulses on a bench of its own: the RTL and the routed netlist

# The netlist runs go through a make of their own that names this file, which the Makefile may have read
# already, so it is read once.
ifndef FRAME_REF_MAKEFILE
FRAME_REF_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FRAME_REF_BENCH = tests/bench/frame_ref_tb.sv
FRAME_REF_SOURCES = $(FRAME_REF_BENCH) $(dir $(FRAME_REF_BENCH))sftd_bench.svh
FRAME_REF_CASES = tests/cases
FRAME_REF_DIR = $(TESTS_BUILD_DIR)/frame_ref
FRAME_REF_RTL = $(TEST_RTL)

FRAME_REF_PATTERNS = single wide2 wide3 close sweep100 sweep400 after

# grade, case folder and clk period of each run
FRAME_REF_GRADES = 1350:$(FRAME_REF_CASES)/frame_ref:0.7407 1500:$(FRAME_REF_CASES)/1500/frame_ref:0.6667

# bench build in folder $(1) from the RTL files $(2)
define frame_ref_build
	@mkdir -p $(1)
	$(TEST_SIMULATOR) --top-module frame_ref_tb -I$(dir $(FRAME_REF_BENCH)) --Mdir $(1)/obj -o bench \
	  $(TEST_MODELS) $(2) $(FRAME_REF_BENCH) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# Runs bench $(1) on case folder $(2) and pattern $(3) at clk period $(4) into log $(5), shows the bench's own
# lines and sets code, verdict (the last BENCH line) and failed (the number of BENCH FAIL lines).
frame_ref_run = $(1) +verilator+quiet +case=$(2) +pattern=$(3) +period_ns=$(4) > $(5) 2>&1; code=$$?; \
  grep -vE '^(- |%|\[[0-9]+\] %|Aborting)' $(5) | sed 's/^/  /'; \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(5) | tail -1); failed=$$(grep -c '^BENCH FAIL' $(5))

.PHONY: test-frame-ref

# The RTL list is kept in a file, so that the bench is rebuilt when the list changes.
$(FRAME_REF_DIR)/rtl/files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FRAME_REF_RTL) | cmp -s - $@ || echo $(FRAME_REF_RTL) > $@

$(FRAME_REF_DIR)/rtl/obj/bench: $(FRAME_REF_DIR)/rtl/files.txt $(TEST_MODELS) $(FRAME_REF_RTL) \
  $(FRAME_REF_SOURCES)
	$(call frame_ref_build,$(FRAME_REF_DIR)/rtl,$(FRAME_REF_RTL))

test-frame-ref: $(FRAME_REF_DIR)/rtl/obj/bench
	@status=0; for run in $(FRAME_REF_GRADES); do set -- $$(echo $$run | tr : ' '); \
	  for pattern in $(FRAME_REF_PATTERNS); do \
	    echo "frame_ref $$pattern, grade $$1, clk at $$3 ns:"; \
	    $(call frame_ref_run,$<,$$2,$$pattern,$$3,$(FRAME_REF_DIR)/rtl/run_$$1_$$pattern.log); \
	    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$failed -ne 0 ]; then \
	      echo "test-frame-ref: $$pattern did not pass at grade $$1 (exit $$code)"; status=1; fi; \
	  done; \
	done; exit $$status

# Netlist runs with the layout's delays: every pattern at both grades with the slow corner's, and wide2 at both
# grades with the fast corner's. Each run has a target and a folder of its own, named after its corner, grade
# and pattern (frame-ref-netlist-slow-1500-close), and they run side by side.
FRAME_REF_NETLIST ?= $(SIM_LAYOUT_NETLIST)
FRAME_REF_SDF_DIR ?= $(SIM_SDF_DIR)
FRAME_REF_NETLIST_DIR ?= $(SIM_BUILD_DIR)/frame_ref
FRAME_REF_NETLIST_JOBS = 4
FRAME_REF_NETLIST_TIMEOUT = 7200
FRAME_REF_FAST_PATTERNS = wide2
FRAME_REF_GRADE_NAMES = $(foreach run,$(FRAME_REF_GRADES),$(firstword $(subst :, ,$(run))))
FRAME_REF_SLOW_RUNS = $(foreach grade,$(FRAME_REF_GRADE_NAMES),$(foreach pattern,$(FRAME_REF_PATTERNS),\
  frame-ref-netlist-slow-$(grade)-$(pattern)))
FRAME_REF_FAST_RUNS = $(foreach grade,$(FRAME_REF_GRADE_NAMES),$(foreach pattern,$(FRAME_REF_FAST_PATTERNS),\
  frame-ref-netlist-fast-$(grade)-$(pattern)))
FRAME_REF_NETLIST_RUNS = $(FRAME_REF_SLOW_RUNS) $(FRAME_REF_FAST_RUNS)
FRAME_REF_NETLIST_INPUTS = $(FRAME_REF_NETLIST) $(FRAME_REF_SOURCES)

# case folder and clk period of grade $(1)
frame_ref_case = $(word 2,$(subst :, ,$(filter $(1):%,$(FRAME_REF_GRADES))))
frame_ref_period = $(word 3,$(subst :, ,$(filter $(1):%,$(FRAME_REF_GRADES))))

# The run of a target frame-ref-netlist-CORNER-GRADE-PATTERN with the delays of corner $(1), the grade and
# pattern coming from the stem (1500-close).
define frame_ref_netlist_run
	@echo "frame_ref $(lastword $(subst -, ,$*)), grade $(firstword $(subst -, ,$*)), $(1) corner:"
	@$(SIM_RUN) bench --bench $(FRAME_REF_BENCH) --top frame_ref_tb --include $(dir $(FRAME_REF_BENCH)) \
	  --netlist $(FRAME_REF_NETLIST) --sdf $(FRAME_REF_SDF_DIR)/$(1).sdf --delays $(SIM_SDF_DELAYS_$(1)) \
	  --out $(FRAME_REF_NETLIST_DIR)/$(1)_$(subst -,_,$*) --timeout $(FRAME_REF_NETLIST_TIMEOUT) \
	  +case=$(abspath $(call frame_ref_case,$(firstword $(subst -, ,$*)))) +pattern=$(lastword $(subst -, ,$*)) \
	  +period_ns=$(call frame_ref_period,$(firstword $(subst -, ,$*)))
endef

.PHONY: test-frame-ref-netlist test-frame-ref-netlist-self-test $(FRAME_REF_NETLIST_RUNS)

$(FRAME_REF_SLOW_RUNS): frame-ref-netlist-slow-%: $(FRAME_REF_NETLIST_INPUTS) $(FRAME_REF_SDF_DIR)/slow.sdf
	$(call frame_ref_netlist_run,slow)

$(FRAME_REF_FAST_RUNS): frame-ref-netlist-fast-%: $(FRAME_REF_NETLIST_INPUTS) $(FRAME_REF_SDF_DIR)/fast.sdf
	$(call frame_ref_netlist_run,fast)

# The runs go side by side through a make of their own, each run's lines together.
frame_ref_netlist_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(FRAME_REF_MAKEFILE) \
  --output-sync=target -j $(FRAME_REF_NETLIST_JOBS)

test-frame-ref-netlist: $(FRAME_REF_NETLIST_INPUTS)
	@$(frame_ref_netlist_make) -k $(FRAME_REF_NETLIST_RUNS)

# The bench must fail on a netlist whose frame_ref is tied low, and on delays of 10 fs.
test-frame-ref-netlist-self-test: $(FRAME_REF_NETLIST_INPUTS) $(FRAME_REF_SDF_DIR)/slow.sdf
	$(SIM_RUN) self-test bench --bench $(FRAME_REF_BENCH) --top frame_ref_tb --include $(dir $(FRAME_REF_BENCH)) \
	  --netlist $(FRAME_REF_NETLIST) --sdf $(FRAME_REF_SDF_DIR)/slow.sdf --delays $(SIM_SDF_DELAYS_slow) \
	  --out $(FRAME_REF_NETLIST_DIR)/bad --timeout $(FRAME_REF_NETLIST_TIMEOUT) \
	  +case=$(abspath $(call frame_ref_case,1350)) +pattern=single +period_ns=$(call frame_ref_period,1350)

endif
