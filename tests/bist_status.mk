# BIST status through the TAP under skew between its bits, and the proof of the trst_n release

# The TAP's own submodules are found in rtl/ by their file names.
BIST_STATUS_BENCH = tests/bench/bist_status_tb.sv
BIST_STATUS_DIR = $(TESTS_BUILD_DIR)/bist_status
BIST_STATUS_INPUTS = $(BIST_STATUS_BENCH) sim/jtag_tasks.svh $(wildcard rtl/*.sv)

# bench build in folder $(1) with the TAP from folder $(2)
define bist_status_build
	@mkdir -p $(1)/obj
	$(TEST_SIMULATOR) --top-module bist_status_tb -y $(2) -y rtl -Isim --Mdir $(1)/obj -o bench \
	  rtl/sftd_pkg.sv $(2)/sftd_tap.sv $(BIST_STATUS_BENCH) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# Runs bench $(1) into log $(2), shows the bench's own lines and sets code and verdict (PASS or FAIL).
bist_status_run = $(1) +verilator+quiet > $(2) 2>&1; code=$$?; \
  grep -vE '^(- |%|\[[0-9]+\] %|Aborting)' $(2) | sed 's/^/  /'; \
  verdict=$$(grep -E '^(PASS|FAIL) bist_status' $(2) | tail -1); verdict=$${verdict%% *}

$(BIST_STATUS_DIR)/obj/bench: $(BIST_STATUS_INPUTS)
	$(call bist_status_build,$(BIST_STATUS_DIR),rtl)

.PHONY: test-bist-status test-bist-status-self-test test-tap-release test-tap-release-self-test

test-bist-status: $(BIST_STATUS_DIR)/obj/bench
	@$(call bist_status_run,$<,$(BIST_STATUS_DIR)/run.log); \
	if [ $$code -ne 0 ] || [ "$$verdict" != PASS ]; then \
	  echo "test-bist-status: the bench did not pass (exit $$code)"; exit 1; fi

# The broken copy captures the synchronizer's outputs directly, as the TAP did before done waited for a
# second sample, and the bench must fail on it.
BIST_STATUS_BROKEN = $(BIST_STATUS_DIR)/broken

$(BIST_STATUS_BROKEN)/sftd_tap.sv: rtl/sftd_tap.sv
	@mkdir -p $(@D)
	sed "s/{9'd0, fail_seen, |fail_seen, done_seen}/{9'd0, fail_sync, |fail_sync, done_sync}/" $< > $@
	@if cmp -s $< $@; then echo "test-bist-status-self-test: the broken copy could not be made from $<"; \
	  rm -f $@; exit 1; fi

$(BIST_STATUS_BROKEN)/obj/bench: $(BIST_STATUS_INPUTS) $(BIST_STATUS_BROKEN)/sftd_tap.sv
	$(call bist_status_build,$(BIST_STATUS_BROKEN),$(BIST_STATUS_BROKEN))

test-bist-status-self-test: $(BIST_STATUS_BROKEN)/obj/bench
	@$(call bist_status_run,$<,$(BIST_STATUS_BROKEN)/run.log); \
	if [ $$code -ne 0 ] && [ "$$verdict" = FAIL ] && grep -q '^FAIL end of run' $(BIST_STATUS_BROKEN)/run.log; then \
	  echo "test-bist-status-self-test: the bench fails on the broken copy, as it must"; \
	else echo "test-bist-status-self-test: the bench did not fail on the broken copy (exit $$code)"; exit 1; fi

# SBY takes the paths of its file list from the folder it runs in, so the proof runs from tests/formal.
TAP_RELEASE_DIR = $(abspath $(TESTS_BUILD_DIR)/tap_release)
TAP_RELEASE_FILES = tests/formal/tap_release.sby tests/formal/tap_release_check.sv

# Runs the proof in folder $(1) of the repository or of a copy into folder $(2), shows its summary and sets
# code and verdict (PASS, FAIL or nothing for a proof that ended otherwise).
tap_release_run = (cd $(1)/tests/formal && sby -f -d $(2) tap_release.sby) > $(2).log 2>&1; code=$$?; \
  grep -E 'summary:|DONE|ERROR' $(2).log | sed 's/^/  /'; \
  verdict=$$(sed -n 's/.*DONE (\(PASS\|FAIL\), rc=[0-9]*).*/\1/p' $(2).log | tail -1)

test-tap-release: $(TAP_RELEASE_FILES)
	@mkdir -p $(TAP_RELEASE_DIR)
	@$(call tap_release_run,$(CURDIR),$(TAP_RELEASE_DIR)/rtl); \
	if [ $$code -ne 0 ] || [ "$$verdict" != PASS ]; then \
	  echo "test-tap-release: the proof did not pass (exit $$code)"; exit 1; fi; \
	echo "test-tap-release: proved on rtl/sftd_tap.sv"

# The copy loads ir from ir_shift in Test-Logic-Reset, and the proof must fail on it at the check.
TAP_RELEASE_BROKEN = $(TAP_RELEASE_DIR)/broken

test-tap-release-self-test: $(TAP_RELEASE_FILES)
	@rm -rf $(TAP_RELEASE_BROKEN)
	@mkdir -p $(TAP_RELEASE_BROKEN)/rtl $(TAP_RELEASE_BROKEN)/tests/formal
	@cp rtl/*.sv $(TAP_RELEASE_BROKEN)/rtl/
	@cp $(TAP_RELEASE_FILES) $(TAP_RELEASE_BROKEN)/tests/formal/
	@sed '/if (state_next == TEST_LOGIC_RESET) begin/{n;s/ir <= IR_IDCODE;/ir <= ir_shift;/}' rtl/sftd_tap.sv \
	  > $(TAP_RELEASE_BROKEN)/rtl/sftd_tap.sv
	@if cmp -s rtl/sftd_tap.sv $(TAP_RELEASE_BROKEN)/rtl/sftd_tap.sv; then \
	  echo "test-tap-release-self-test: the broken copy could not be made from rtl/sftd_tap.sv"; exit 1; fi
	@$(call tap_release_run,$(TAP_RELEASE_BROKEN),$(TAP_RELEASE_BROKEN)/run); \
	if [ "$$verdict" = FAIL ] && grep -q 'failed assertion .*tap_release_check\.sv' $(TAP_RELEASE_BROKEN)/run.log; then \
	  echo "test-tap-release-self-test: the proof fails on the broken copy, as it must"; \
	else echo "test-tap-release-self-test: the proof did not fail on the broken copy (exit $$code)"; exit 1; fi
