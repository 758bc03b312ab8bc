# One cell on each stream, and a lone cell on stream 3, at 8, 16, 24 and 32 lanes, on a bench of its own

LANES_BENCH = tests/bench/lanes_tb.sv
LANES_SOURCES = $(LANES_BENCH) $(dir $(LANES_BENCH))sftd_bench.svh
LANES_CASE = tests/cases/lanes
LANES_CASES = $(LANES_CASE) tests/cases/lanes_stream3
LANES_DIR = $(TESTS_BUILD_DIR)/lanes
LANES_COUNTS = 8 16 24 32

.PHONY: test-lanes test-lanes-self-test

# Each build takes four cores, so the builds run one after the other under make -j as well.
$(LANES_DIR)/lanes_8/obj/bench: | $(LANES_DIR)/lanes_16/obj/bench
$(LANES_DIR)/lanes_16/obj/bench: | $(LANES_DIR)/lanes_24/obj/bench
$(LANES_DIR)/lanes_24/obj/bench: | $(LANES_DIR)/lanes_32/obj/bench

$(LANES_DIR)/lanes_%/obj/bench: $(TEST_MODELS) $(TEST_RTL) $(LANES_SOURCES) design.json
	@mkdir -p $(LANES_DIR)/lanes_$*
	$(TEST_SIMULATOR) --top-module lanes_tb -GLANES=$* -I$(dir $(LANES_BENCH)) --Mdir $(LANES_DIR)/lanes_$*/obj \
	  -o bench $(TEST_MODELS) $(TEST_RTL) $(LANES_BENCH) > $(LANES_DIR)/lanes_$*/build.log 2>&1 \
	  || (tail -20 $(LANES_DIR)/lanes_$*/build.log; exit 1)

# Every case runs at every lane count, and the target fails if any run fails. The bench's own lines are shown,
# with the run time of each.
test-lanes: $(foreach lanes,$(LANES_COUNTS),$(LANES_DIR)/lanes_$(lanes)/obj/bench)
	@status=0; for lanes in $(LANES_COUNTS); do for case in $(LANES_CASES); do \
	  name=$$(basename $$case); log=$(LANES_DIR)/lanes_$$lanes/$$name.log; \
	  echo "lanes_tb, $$lanes lanes, case $$name:"; start=$$(date +%s); \
	  $(LANES_DIR)/lanes_$$lanes/obj/bench +verilator+quiet +case=$$case > $$log 2>&1; code=$$?; \
	  grep -vE '^(- |%|\[[0-9]+\] %|Aborting)' $$log | sed 's/^/  /'; \
	  echo "  run time $$(( $$(date +%s) - start )) s"; \
	  verdict=$$(grep -E '^(PASS|FAIL) lanes_tb' $$log | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" = "$${verdict#PASS}" ]; then \
	    echo "test-lanes: case $$name at $$lanes lanes did not pass (exit $$code)"; status=1; fi; \
	done; done; exit $$status

# The broken copy serves the streams in turn at every instant, as the correlator did before the visits,
# so a stream is searched only at every fourth position with 8 lanes, and the bench must fail on it there.
LANES_BROKEN = $(LANES_DIR)/broken
LANES_BROKEN_RTL = $(patsubst rtl/sftd_corr.sv,$(LANES_BROKEN)/sftd_corr.sv,$(TEST_RTL))

$(LANES_BROKEN)/sftd_corr.sv: rtl/sftd_corr.sv
	@mkdir -p $(@D)
	sed 's/sweep_index\[VISIT_BITS +: 2\]/sweep_index[1:0]/' $< > $@
	@if cmp -s $< $@; then echo "test-lanes-self-test: the broken copy could not be made from $<"; rm -f $@; exit 1; fi

$(LANES_BROKEN)/obj/bench: $(TEST_MODELS) $(LANES_BROKEN_RTL) $(LANES_SOURCES) design.json
	$(TEST_SIMULATOR) --top-module lanes_tb -GLANES=8 -I$(dir $(LANES_BENCH)) --Mdir $(LANES_BROKEN)/obj \
	  -o bench $(TEST_MODELS) $(LANES_BROKEN_RTL) $(LANES_BENCH) > $(LANES_BROKEN)/build.log 2>&1 \
	  || (tail -20 $(LANES_BROKEN)/build.log; exit 1)

test-lanes-self-test: $(LANES_BROKEN)/obj/bench
	@log=$(LANES_BROKEN)/run.log; $< +verilator+quiet +case=$(LANES_CASE) > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q '^FAIL lanes_tb' $$log && grep -q '^FAIL offset' $$log; then \
	  echo "test-lanes-self-test: the bench fails at 8 lanes on the broken copy, as it must"; \
	else echo "test-lanes-self-test: the bench did not fail on the broken copy (exit $$code)"; exit 1; fi
