# Wide and close frame_ref pulses on a bench of its own: the patched RTL, the released RTL and the netlists

# The netlist runs go through a make of their own that names this file, which the Makefile may have read
# already, so it is read once.
ifndef FRAME_REF_MAKEFILE
FRAME_REF_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# The bench and its cases come with the ECO's patch, so they live in the patched copy, which the ECO's own
# make include defines and makes.
ECO_SRC ?= build/eco/src
ECO_RTL_SOURCES ?= $(addprefix $(ECO_SRC)/,$(TEST_RTL))
FRAME_REF_PATCHED ?= $(ECO_SRC)/patched

FRAME_REF_BENCH = $(ECO_SRC)/tests/bench/frame_ref_tb.sv
FRAME_REF_SOURCES = $(FRAME_REF_BENCH) $(dir $(FRAME_REF_BENCH))sftd_bench.svh
FRAME_REF_CASES = $(ECO_SRC)/tests/cases
FRAME_REF_DIR = $(TESTS_BUILD_DIR)/frame_ref
FRAME_REF_RTL = $(ECO_RTL_SOURCES)
FRAME_REF_FROZEN_RTL = $(TEST_RTL)

FRAME_REF_PATTERNS = single wide2 wide3 close sweep100 sweep400 after

# grade, case folder and clk period of each run
FRAME_REF_GRADES = 1350:$(FRAME_REF_CASES)/frame_ref:0.7407 1500:$(FRAME_REF_CASES)/1500/frame_ref:0.6667

# Patterns that start a second period on the released RTL, and the lines that each must give there, with . for
# a space. The other patterns must pass there.
FRAME_REF_FROZEN_FAILS = wide2 wide3 close sweep100 sweep400
FRAME_REF_FROZEN_LINES = report.period.2,.expected.1 measurement.found.in.history.slot.2
FRAME_REF_FAILURES = $(FRAME_REF_DIR)/frozen/failures.txt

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

.PHONY: test-frame-ref test-frame-ref-frozen

# The RTL lists are kept in files, so that a bench is rebuilt when its list changes.
$(FRAME_REF_DIR)/rtl/files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FRAME_REF_RTL) | cmp -s - $@ || echo $(FRAME_REF_RTL) > $@

$(FRAME_REF_DIR)/frozen/files.txt: FORCE
	@mkdir -p $(@D)
	@echo $(FRAME_REF_FROZEN_RTL) | cmp -s - $@ || echo $(FRAME_REF_FROZEN_RTL) > $@

$(FRAME_REF_DIR)/rtl/obj/bench: $(FRAME_REF_PATCHED) $(FRAME_REF_DIR)/rtl/files.txt $(TEST_MODELS) $(FRAME_REF_RTL) \
  $(FRAME_REF_SOURCES)
	$(call frame_ref_build,$(FRAME_REF_DIR)/rtl,$(FRAME_REF_RTL))

# Each build takes four cores, so the builds run one after the other under make -j as well.
$(FRAME_REF_DIR)/frozen/obj/bench: $(FRAME_REF_PATCHED) $(FRAME_REF_DIR)/frozen/files.txt $(TEST_MODELS) \
  $(FRAME_REF_FROZEN_RTL) $(FRAME_REF_SOURCES) | $(FRAME_REF_DIR)/rtl/obj/bench
	$(call frame_ref_build,$(FRAME_REF_DIR)/frozen,$(FRAME_REF_FROZEN_RTL))

test-frame-ref: $(FRAME_REF_DIR)/rtl/obj/bench
	@status=0; for run in $(FRAME_REF_GRADES); do set -- $$(echo $$run | tr : ' '); \
	  for pattern in $(FRAME_REF_PATTERNS); do \
	    echo "frame_ref $$pattern, grade $$1, clk at $$3 ns:"; \
	    $(call frame_ref_run,$<,$$2,$$pattern,$$3,$(FRAME_REF_DIR)/rtl/run_$$1_$$pattern.log); \
	    if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$failed -ne 0 ]; then \
	      echo "test-frame-ref: $$pattern did not pass at grade $$1 (exit $$code)"; status=1; fi; \
	  done; \
	done; exit $$status

# On the released RTL the bench must fail every pattern that meets a pending or running sweep with the period
# and history lines above, and pass the others. The failing lines are kept for the run record.
test-frame-ref-frozen: $(FRAME_REF_DIR)/frozen/obj/bench
	@status=0; rm -f $(FRAME_REF_FAILURES); \
	for run in $(FRAME_REF_GRADES); do set -- $$(echo $$run | tr : ' '); \
	  for pattern in $(FRAME_REF_PATTERNS); do \
	    log=$(FRAME_REF_DIR)/frozen/run_$$1_$$pattern.log; \
	    echo "frame_ref $$pattern on the released RTL, grade $$1, clk at $$3 ns:"; \
	    $(call frame_ref_run,$<,$$2,$$pattern,$$3,$$log); \
	    grep '^BENCH FAIL' $$log | sed "s/^/grade $$1 /" >> $(FRAME_REF_FAILURES); \
	    case " $(FRAME_REF_FROZEN_FAILS) " in \
	      *" $$pattern "*) missing=""; \
	        for line in $(FRAME_REF_FROZEN_LINES); do \
	          grep -qE "^BENCH.FAIL.$$pattern:.$$line" $$log || missing="$$missing $$line"; done; \
	        if [ $$code -ne 0 ] && [ "$$verdict" != "$${verdict#BENCH FAIL}" ] && [ -z "$$missing" ]; then \
	          echo "test-frame-ref-frozen: $$pattern fails at grade $$1, as it must"; \
	        else echo "test-frame-ref-frozen: $$pattern did not fail as expected at grade $$1 (exit $$code,$$missing)"; \
	          status=1; fi;; \
	      *) if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$failed -eq 0 ]; then \
	          echo "test-frame-ref-frozen: $$pattern passes at grade $$1, as it must"; \
	        else echo "test-frame-ref-frozen: $$pattern did not pass at grade $$1 (exit $$code)"; status=1; fi;; \
	    esac; \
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
FRAME_REF_NETLIST_INPUTS = $(FRAME_REF_NETLIST) $(FRAME_REF_PATCHED) $(FRAME_REF_SOURCES)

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

.PHONY: test-frame-ref-netlist test-frame-ref-netlist-frozen test-frame-ref-netlist-self-test $(FRAME_REF_NETLIST_RUNS)

$(FRAME_REF_SLOW_RUNS): frame-ref-netlist-slow-%: $(FRAME_REF_NETLIST_INPUTS) $(FRAME_REF_SDF_DIR)/slow.sdf
	$(call frame_ref_netlist_run,slow)

$(FRAME_REF_FAST_RUNS): frame-ref-netlist-fast-%: $(FRAME_REF_NETLIST_INPUTS) $(FRAME_REF_SDF_DIR)/fast.sdf
	$(call frame_ref_netlist_run,fast)

# The runs go side by side through a make of their own, each run's lines together.
frame_ref_netlist_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(FRAME_REF_MAKEFILE) \
  --output-sync=target -j $(FRAME_REF_NETLIST_JOBS)

test-frame-ref-netlist: $(FRAME_REF_NETLIST_INPUTS)
	@$(frame_ref_netlist_make) -k $(FRAME_REF_NETLIST_RUNS)

# On release 1.2's netlist the same runs must fail as on the released RTL, with the timed checks held. This is
# run once for the record, and the failing lines are kept beside the runs.
FRAME_REF_NETLIST_FAILURES = $(FRAME_REF_NETLIST_DIR)/frozen_failures.txt

test-frame-ref-netlist-frozen: $(FRAME_REF_NETLIST_INPUTS)
	@rm -f $(FRAME_REF_NETLIST_DIR)/*/summary.txt
	-@$(frame_ref_netlist_make) -k $(FRAME_REF_NETLIST_RUNS)
	@status=0; rm -f $(FRAME_REF_NETLIST_FAILURES); \
	for run in $(FRAME_REF_NETLIST_RUNS); do set -- $$(echo $$run | tr - ' '); \
	  corner=$$4; grade=$$5; pattern=$$6; folder=$(FRAME_REF_NETLIST_DIR)/$${corner}_$${grade}_$${pattern}; \
	  grep '^BENCH FAIL' $$folder/sim.log | sed "s/^/$$corner corner, grade $$grade: /" >> $(FRAME_REF_NETLIST_FAILURES); \
	  case " $(FRAME_REF_FROZEN_FAILS) " in \
	    *" $$pattern "*) missing=""; \
	      for line in $(FRAME_REF_FROZEN_LINES); do \
	        grep -qE "^BENCH.FAIL.$$pattern:.$$line" $$folder/sim.log || missing="$$missing $$line"; done; \
	      if grep -q '^FAIL bench: [0-9]* failures, the timed checks held' $$folder/summary.txt && [ -z "$$missing" ]; then \
	        echo "test-frame-ref-netlist-frozen: $$pattern fails at grade $$grade, $$corner corner, as it must"; \
	      else echo "test-frame-ref-netlist-frozen: $$pattern did not fail as expected at grade $$grade, $$corner corner" \
	        "($$(head -1 $$folder/summary.txt)$$missing)"; status=1; fi;; \
	    *) if grep -q '^frame_ref_tb: passed' $$folder/summary.txt; then \
	        echo "test-frame-ref-netlist-frozen: $$pattern passes at grade $$grade, $$corner corner, as it must"; \
	      else echo "test-frame-ref-netlist-frozen: $$pattern did not pass at grade $$grade, $$corner corner" \
	        "($$(head -1 $$folder/summary.txt))"; status=1; fi;; \
	  esac; \
	done; exit $$status

# The bench must fail on a netlist whose frame_ref is tied low, and on delays of 10 fs.
test-frame-ref-netlist-self-test: $(FRAME_REF_NETLIST_INPUTS) $(FRAME_REF_SDF_DIR)/slow.sdf
	$(SIM_RUN) self-test bench --bench $(FRAME_REF_BENCH) --top frame_ref_tb --include $(dir $(FRAME_REF_BENCH)) \
	  --netlist $(FRAME_REF_NETLIST) --sdf $(FRAME_REF_SDF_DIR)/slow.sdf --delays $(SIM_SDF_DELAYS_slow) \
	  --out $(FRAME_REF_NETLIST_DIR)/bad --timeout $(FRAME_REF_NETLIST_TIMEOUT) \
	  +case=$(abspath $(call frame_ref_case,1350)) +pattern=single +period_ns=$(call frame_ref_period,1350)

endif
