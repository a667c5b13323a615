ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_CHECK_DIR ?= $(BUILD)/checks_eco
ECO_CASE_DIR  ?= $(BUILD)/cases_eco

# PATCHED SOURCES
# Release 2.0's RTL, bench and model stay as they are. The copy under the build folder takes the
# patches of eco/ and is made again whenever a patch or a copied file changes. It serves both revisions.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py))

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/src.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl $(ECO_SRC)/rtl
	cp -r tb/. $(ECO_SRC)/tb
	cp model/*.py $(ECO_SRC)/model
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC)/model/tdi_model.py > $(ECO_DIR)/model_test.log 2>&1 || { cat $(ECO_DIR)/model_test.log; exit 1; }
	touch $@

# 16-LANE BENCH
# The patched bench at 16 lanes, where the block-1 beat produces the pixel and carries every short
# stage. Sign-off builds its bench at 32 lanes, so these runs are the simulator's, with the rule and
# macro of flow/checks.mk. Release 2.0's RTL under the same bench must fail the clip test on a pixel.
BENCH16_ECO_DIR      := $(ECO_CHECK_DIR)/bench16
BENCH16_ECO_CASE_DIR := $(ECO_CASE_DIR)/bench16
BENCH16_ECO_TESTS    := clip mask workload calibration orders
BENCH16_ECO_CELLS    := $(ECO_CHECK_DIR)/asap7_cells.v

.PHONY: check-bench16-eco check-bench16-eco-case
check-bench16-eco check-bench16-eco-case: BENCH16_BENCH = $(ECO_SRC)/tb/tdi_bench_pkg.sv $(ECO_SRC)/tb/heather_tdi_tb.sv
check-bench16-eco check-bench16-eco-case: CHECK_CELLS = $(BENCH16_ECO_CELLS)

# The ECO's checks run flow/checks.mk with CHECK_DIR in the ECO's folder, whose rule then makes this file.
ifneq ($(BENCH16_ECO_CELLS),$(CHECK_CELLS))
$(BENCH16_ECO_CELLS): scripts/sim_files.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/sim_files.py cells $@
endif

check-bench16-eco: eco-src $(BENCH16_ECO_CELLS)
	$(call require,simulate,BENCH16)
	$(call bench16,$(BENCH16_ECO_DIR),$(ECO_SRC)/rtl,$(BENCH16_ECO_TESTS))
	$(call verdict,BENCH16,$(BENCH16_ECO_DIR)/*.log)

check-bench16-eco-case: eco-src $(BENCH16_ECO_CELLS)
	$(call require,simulate,BENCH16)
	$(call bench16,$(BENCH16_ECO_CASE_DIR),rtl,clip)
	@grep -q 'lanes 16' $(BENCH16_ECO_CASE_DIR)/clip.log && grep -qx 'BENCH FAIL' $(BENCH16_ECO_CASE_DIR)/clip.log \
	    && grep -q 'word mismatch' $(BENCH16_ECO_CASE_DIR)/clip.log \
	    && echo "BENCH16 case caught: release 2.0's RTL fails the 16-lane clip test" \
	    || { echo "BENCH16 case NOT CAUGHT: see $(BENCH16_ECO_CASE_DIR)/clip.log"; exit 1; }
