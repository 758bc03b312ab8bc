# Functional ECO of release 1.3: the frame reference fix, made on release 1.2's routed database

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_PATCH = eco/frame_ref.patch
ECO_COPIED = rtl model tests
ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(TEST_RTL))
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINAL_DB = $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_NETLIST = $(ECO_FINAL_DIR)/$(DESIGN).v

# The release's database, rebuilt by the flow above, must equal release 1.2's byte for byte.
RELEASE_DEF_SHA256 = 617c3530f897a42be6afa38a38a0fdeb48e7443af692217cf2da8bbabd7faf72

# the same make, reading the patched copy and the ECO's database, with its outputs in ECO_DIR
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
  FINAL_STAGE_DB=$(ECO_FINAL_DB)

# The rules below belong to the make of the base. The make on the ECO's database (ECO_MAKE) reads only the
# names above, and builds with the rules of the flow.
ifneq ($(BUILD_DIR),$(ECO_DIR))

.PHONY: eco-base eco-patch eco-synth eco-layout eco-views

# the rebuilt base, against the release's hash
eco-base: $(FINAL_DEF)
	@echo "$(RELEASE_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check --quiet \
	  || (echo "eco-base: $(FINAL_DEF) differs from release 1.2's database"; sha256sum $(FINAL_DEF); exit 1)
	@echo "eco-base: $(FINAL_DEF) equals release 1.2's database (sha256 $(RELEASE_DEF_SHA256))"

# patched copy of the RTL, the model and the tests
ECO_PATCH_INPUTS = $(ECO_PATCH) $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))
$(ECO_STAMPS)/patch.sum: FORCE
	@$(call stamp,$(ECO_PATCH_INPUTS),ECO_COPIED)

eco-patch: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_STAMPS)/patch.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH)
	@touch $@

# every file of the patched copy comes with it
$(ECO_SRC)/%: $(ECO_SRC)/patched
	@test -f $@

# synthesis of the patched RTL with the flow's settings
eco-synth: $(ECO_SYNTH_NETLIST)
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/patched FORCE
	@$(ECO_MAKE) synth

# The proof of the released netlist against the patched synthesis, register by register, gives the points
# that the change must mend.
ECO_PROOF_DIR = $(ECO_DIR)/proof
ECO_POINTS = $(ECO_PROOF_DIR)/points.txt
$(ECO_STAMPS)/proof.sum: $(ECO_SYNTH_NETLIST) eco-base FORCE
	@$(call stamp,$(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) tools/equiv.py,SLOW_LIBS EQUIV_BUDGET)

$(ECO_POINTS): $(ECO_STAMPS)/proof.sum
	$(EQUIV_RUN) --failing-points $(ECO_DIR)/bad_proof/points.txt --self-test --golden $(ECO_SYNTH_NETLIST) \
	  --netlist $(ECO_SYNTH_NETLIST) --out $(ECO_DIR)/bad_proof --budget $(EQUIV_BUDGET)
	$(EQUIV_RUN) --failing-points $@ --netlist $(FINAL_NETLIST) --golden $(ECO_SYNTH_NETLIST) --out $(ECO_PROOF_DIR) \
	  --budget $(EQUIV_BUDGET)

# the change: the metal-only search on the cells that feed the failing register, then the new cells
ECO_CHANGE = $(ECO_DIR)/change.txt
$(ECO_STAMPS)/change.sum: $(ECO_POINTS) FORCE
	@$(call stamp,$(ECO_POINTS) $(FINAL_NETLIST) $(FINAL_DEF) eco/change.py,SLOW_LIBS)

$(ECO_CHANGE): $(ECO_STAMPS)/change.sum
	python3 eco/change.py --self-test $(ECO_DIR)/bad_change --netlist $(FINAL_NETLIST) --def $(FINAL_DEF)
	python3 eco/change.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --points $(ECO_POINTS) --out $@

# The change on the routed database: new cells in free sites beside the register, incremental routing and
# fill. Its one log holds the global and the detailed routing, and the run table reads it under the names of
# the flow's two routing logs.
ECO_LAYOUT_SETTINGS = $(LAYOUT_SETTINGS) FLOOR_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_TIME_LIMIT ROUTE_FILL_CELLS
$(ECO_STAMPS)/layout.sum: $(ECO_CHANGE) FORCE
	@$(call stamp,$(ECO_CHANGE) $(FINAL_DEF) eco/layout.tcl flow/common.tcl flow/test_modes.tcl $(LAYOUT_HOOKS) \
	  $(FLOW_SDC_FILES),$(ECO_LAYOUT_SETTINGS))

eco-layout: $(ECO_FINAL_DB)
$(ECO_FINAL_DB): $(ECO_STAMPS)/layout.sum
	@mkdir -p $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR)
	ECO_START_DB=$(FINAL_DB) ECO_CHANGE=$(ECO_CHANGE) ECO_OUT_DIR=$(ECO_FINAL_DIR) $(PNR_RUN) eco/layout.tcl \
	  > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1)
	@ln -sf eco.log $(ECO_LAYOUT_DIR)/route.log
	@ln -sf eco.log $(ECO_LAYOUT_DIR)/global_route.log
	@grep -E "^eco:|^router violations|^antenna violations" $(ECO_LAYOUT_DIR)/eco.log
	@grep -A3 "^timing after the ECO" $(ECO_LAYOUT_DIR)/eco.log

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DB)
	@test -f $@

# The hand-off views, simulations and project checks, by the same make on the ECO's database. They share
# built files, so one make builds them all.
ECO_VIEWS = gds handoff bist-description
ECO_CHECKS = check-routed sim sim-self-test equiv-layout equiv-self-test
eco-views: $(ECO_FINAL_DB) $(ECO_SYNTH_NETLIST)
	@$(ECO_MAKE) -j 4 $(ECO_VIEWS) $(ECO_CHECKS)

# the RTL benches of the fix, and both benches on the ECO's netlist
eco-benches: test-frame-ref test-frame-ref-frozen

eco-netlist-benches: $(ECO_FINAL_DB) $(ECO_SYNTH_NETLIST)
	@$(ECO_MAKE) test-reset-row0-netlist test-frame-ref-netlist

# the whole block after the ECO
ECO_PICTURE = $(ECO_DIR)/eco.png
eco-pictures: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/picture.log; exit 1)

# The longest span from a frame reference pulse to the end of its sweep, against the closest pulses of
# every released case, and measured with a probe in the patched tracker on the released cases and a
# directed bench.
eco-span-check:
	python3 eco/span.py --self-test $(ECO_DIR)/bad_span
	python3 eco/span.py

eco-span: $(ECO_SRC)/patched eco-span-check
	python3 eco/span.py --measure

.PHONY: eco-inputs eco-benches eco-netlist-benches eco-pictures eco-span eco-span-check
eco-inputs: eco-views eco-benches eco-pictures eco-span

endif
