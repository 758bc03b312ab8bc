# Test views: the setup in the scan descriptions and the memory BIST description

# The scan descriptions give the instruction that selects scan and the clocks of shift and capture,
# read from the TAP and the constraints of those modes.
TAP_RTL = rtl/sftd_tap.sv
SHIFT_SDC = constraints/shift.sdc
CAPTURE_SDC = constraints/capture.sdc
SCAN_SETUP_INPUTS = $(TAP_RTL) $(SHIFT_SDC) $(CAPTURE_SDC) $(SDC_INCLUDES)
SCAN_CHAINS_INPUTS += $(SCAN_SETUP_INPUTS)
$(FINAL_CHAINS_FILE): $(SCAN_SETUP_INPUTS)

# memory BIST on the final layout: TAP access, engines, macros and their places, fail bits, cycles
BIST_DESCRIPTION = $(BUILD_DIR)/mbist/bist.txt
BIST_DEF = $(FINAL_DEF)
MBIST_SDC = constraints/mbist.sdc
BIST_INPUTS = $(RTL_SOURCES) $(MBIST_SDC) constraints/func.sdc flow/write_bist_description.py flow/write_scan_def.py

.PHONY: bist-description
bist-description: $(BIST_DESCRIPTION)
$(BIST_DESCRIPTION): export RTL_SOURCES := $(RTL_SOURCES)
$(BIST_DESCRIPTION): $(BIST_DEF) $(BIST_INPUTS)
	@mkdir -p $(dir $@)
	python3 flow/write_bist_description.py --self-test $(dir $@)bad
	python3 flow/write_bist_description.py --def $(BIST_DEF) --out $@.new
	@mv $@.new $@

# the same BIST at the 1.5 GHz grade's clk period, for that grade's timed BIST simulations
BIST_DESCRIPTION_1500 = $(BUILD_DIR)/mbist/bist_1500.txt
MBIST_1500_SDC = constraints/mbist_1500.sdc
bist-description: $(BIST_DESCRIPTION_1500)
$(BIST_DESCRIPTION_1500): export RTL_SOURCES := $(RTL_SOURCES)
$(BIST_DESCRIPTION_1500): $(BIST_DEF) $(BIST_INPUTS) $(MBIST_1500_SDC)
	@mkdir -p $(dir $@)
	MBIST_SDC=$(MBIST_1500_SDC) python3 flow/write_bist_description.py --def $(BIST_DEF) --out $@.new
	@mv $@.new $@

export TAP_RTL SHIFT_SDC CAPTURE_SDC MBIST_SDC
