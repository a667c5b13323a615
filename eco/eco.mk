# ECO AFTER RELEASE 1.1: COLUMN MASK (release 1.2)
# Release 1.1's RTL, bench, model and scripts stay as they are, and every target above still builds it.
# The ECO's RTL, bench and model are patches that are applied to a copy under the build folder, and its
# layout is a scripted stage on release 1.1's routed slice database (doc/plan.rst, section "ECO after
# release 1.1: column mask").

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py))

.PHONY: eco eco-src synth-eco equiv-eco

# PATCHED SOURCES
# The copy is made again whenever a patch or a copied file changes; it is the same for both revisions.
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
	touch $@

# SYNTHESIS OF THE PATCHED SLICE
# The patched RTL is synthesized as release 1.1's was. Its netlist is the reference of the ECO's
# equivalence checks, and it names the registers that the ECO adds.
ECO_SLICE_DIR := $(ECO_DIR)/tdi_slice
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

synth-eco: $(ECO_SLICE_DIR)/synth.v

$(ECO_SLICE_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

$(ECO_SLICE_DIR)/synth.v: $(ECO_SLICE_DIR)/synth.stamp
	rm -rf $(ECO_SLICE_DIR)/stages
	SYNTH_MACRO_LIBS='$(SLICE_MACRO_LIB)' SYNTH_MACRO_LEFS='$(SLICE_MACRO_LEF)' \
		$(call synthesize,tdi_slice,$(SLICE_SDC),$(ECO_SLICE_DIR),$(ECO_SLICE_RTL))

# ECO STAGE
# The stage starts from release 1.1's final slice database and saves the routed ECO database. Hold of the
# mask pins is repaired to ECO_HOLD_TARGET at FF on placement estimates, with at most
# ECO_HOLD_BUFFER_LIMIT buffers a pin, and ECO_EDGE_BAND is the abstract's north edge band (um).
ECO_SLICE_SDC := $(SLICE_SDC) eco/tdi_slice_eco.sdc
ECO_HOLD_TARGET := 8
ECO_HOLD_BUFFER_LIMIT := 6
ECO_EDGE_BAND := 0.6
ECO_SLICE_RESULTS := $(ECO_SLICE_DIR)/orfs/results/asap7/tdi_slice/base

.PHONY: eco-slice final-eco views-eco

eco-slice: $(ECO_SLICE_DIR)/eco.odb

$(ECO_SLICE_DIR)/eco.stamp: $(SLICE_DIR)/final.def FORCE
	@mkdir -p $(dir $@)
	@{ echo "ECO $(ECO_HOLD_TARGET) $(ECO_HOLD_BUFFER_LIMIT) $(ECO_EDGE_BAND) NUM_CORES=$(NUM_CORES)"; \
	   sha256sum $(SLICE_DIR)/final.def $(ECO_SLICE_SDC) eco/column_mask.tcl tools/tools.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE_DIR)/eco.odb: $(ECO_SLICE_DIR)/eco.stamp
	rm -f $@
	ODB_FILE=$(SLICE_DIR)/final.odb SDC_FILES='$(ECO_SLICE_SDC)' PROJECT_DIR=$(CURDIR) \
		ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_HOLD_BUFFER_LIMIT=$(ECO_HOLD_BUFFER_LIMIT) ECO_EDGE_BAND=$(ECO_EDGE_BAND) \
		ECO_ODB=$@.new ECO_DRC_REPORT=$(ECO_SLICE_DIR)/eco_drc.rpt ECO_SPEF=$(ECO_SLICE_DIR)/eco.spef \
		ECO_SCAN_CHAINS=$(ECO_SLICE_DIR)/scan_chains.txt \
		$(call layout_script,eco/column_mask.tcl,$(ECO_SLICE_DIR)/eco.log)
	grep '^eco:' $(ECO_SLICE_DIR)/eco.log
	mv $@.new $@

# FINAL STAGE
# As for release 1.1: the final database, DEF and netlist, and the GDS with the register files as empty
# cells.
final-eco: $(ECO_SLICE_DIR)/final.def

$(ECO_SLICE_DIR)/final.def: $(ECO_SLICE_DIR)/eco.odb
	mkdir -p $(ECO_SLICE_RESULTS)
	rm -f $(ECO_SLICE_RESULTS)/6_*
	cp $(ECO_SLICE_DIR)/eco.odb $(ECO_SLICE_RESULTS)/5_route.odb
	cp $(SLICE_DIR)/routed.sdc $(ECO_SLICE_RESULTS)/5_route.sdc
	$(call layout_flow,flow/tdi_slice/config.mk,$(ECO_SLICE_DIR)/orfs,$(ECO_SLICE_DIR)/synth.v,do-finish do-gds)
	cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_DIR)/final.odb
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_DIR)/final.v
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_DIR)/final.gds
	cp $(ECO_SLICE_RESULTS)/6_final.def $@

# VIEWS
# Written as release 1.1's, from the same constraints, so that the two sets compare arc by arc.
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views
ECO_SLICE_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE_VIEWS)/tdi_slice_$(corner).lib \
	$(ECO_SLICE_VIEWS)/tdi_slice_$(corner).spef) $(ECO_SLICE_VIEWS)/tdi_slice.lef \
	$(foreach mode,$(SLICE_VIEW_MODES),$(ECO_SLICE_VIEWS)/tdi_slice_$(mode).sdc) \
	$(ECO_SLICE_VIEWS)/tdi_slice.v $(ECO_SLICE_VIEWS)/tdi_slice.gds $(ECO_SLICE_VIEWS)/tdi_slice_pins.txt

views-eco: $(ECO_SLICE_VIEW_FILES)

$(ECO_SLICE_VIEWS)/tdi_slice_%.lib: $(ECO_SLICE_DIR)/final.def $(SLICE_VIEWS)/tdi_slice_views.sdc flow/scripts/write_views.tcl
	@mkdir -p $(dir $@)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_SLICE_VIEWS) ODB_FILE=$(ECO_SLICE_DIR)/final.odb SDC_FILE=$(SLICE_VIEWS)/tdi_slice_views.sdc \
		SPEF_FILE=$(ECO_SLICE_DIR)/routed_timing_$*.spef \
		$(call layout_script,flow/scripts/write_views.tcl,$(ECO_SLICE_VIEWS)/views_$*.log)

$(ECO_SLICE_VIEWS)/tdi_slice.lef: $(ECO_SLICE_VIEWS)/tdi_slice_SS.lib flow/scripts/abstract_edges.py
	$(PYTHON) flow/scripts/abstract_edges.py $(ECO_SLICE_VIEWS)/tdi_slice_closed.lef $(ECO_SLICE_VIEWS)/tdi_slice_shapes.lef $@ \
		--layers M4 M5 M6 --band 0.6

$(ECO_SLICE_VIEWS)/tdi_slice_%.spef: $(ECO_SLICE_VIEWS)/tdi_slice_%.lib
	cp $(ECO_SLICE_DIR)/routed_timing_$*.spef $@

$(foreach mode,$(SLICE_VIEW_MODES),$(ECO_SLICE_VIEWS)/tdi_slice_$(mode).sdc): $(ECO_SLICE_VIEWS)/tdi_slice_%.sdc: \
		$(ECO_SLICE_VIEWS)/tdi_slice_SS.lib $(SLICE_VIEWS)/tdi_slice_views.sdc $(SLICE_VIEWS)/tdi_slice_shift_views.sdc \
		flow/heather_tdi/views_sdc.tcl
	ODB_FILE=$(ECO_SLICE_DIR)/final.odb SDC_FILE=$(SLICE_VIEWS)/tdi_slice_$(subst func_,,$*_)views.sdc \
		SPEF_FILE=$(ECO_SLICE_DIR)/routed_timing_SS.spef VIEW_SDC=$@ VIEW_LIBS= PROJECT_DIR=$(CURDIR) SIGNOFF_MODE=1 \
		$(call layout_script,flow/heather_tdi/views_sdc.tcl,$(@:.sdc=_sdc.log))

$(ECO_SLICE_VIEWS)/tdi_slice_pins.txt: $(ECO_SLICE_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_order.py $< $@

$(ECO_SLICE_VIEWS)/tdi_slice.v: $(ECO_SLICE_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $(ECO_SLICE_DIR)/final.v $@

$(ECO_SLICE_VIEWS)/tdi_slice.gds: $(ECO_SLICE_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $(ECO_SLICE_DIR)/final.gds $@

# TOPS OF RELEASE 1.2
# Each revision's top keeps release 1.1's netlist, placement and wires. Its GDS is merged again with the
# ECO slice's, and its views are written again on the ECO slice's views.
ECO_TOP_DIR := $(ECO_DIR)/heather_tdi/$(VARIANT)
ECO_TOP_RESULTS := $(ECO_TOP_DIR)/orfs/results/asap7/heather_tdi/base
ECO_TOP_HANDOFF := $(ECO_TOP_DIR)/views

.PHONY: eco-top views-eco-top check-mask-hold check-mask-hold-case
eco-top: $(ECO_TOP_DIR)/final.gds views-eco-top check-mask-hold
eco-revision: revision eco-top

$(ECO_TOP_DIR)/final.def: $(TOP_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.sdc $(dir $@)
	cp $(TOP_DIR)/routed_timing_SS.spef $(TOP_DIR)/routed_timing_FF.spef $(dir $@)
	cp $< $@

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_SLICE_DIR)/final.gds
	rm -rf $(ECO_TOP_DIR)/orfs
	mkdir -p $(ECO_TOP_RESULTS) $(subst /results/,/logs/,$(ECO_TOP_RESULTS)) $(subst /results/,/reports/,$(ECO_TOP_RESULTS))
	cp $(ECO_TOP_DIR)/final.def $(ECO_TOP_RESULTS)/6_final.def
	cp $(ECO_TOP_DIR)/final.odb $(ECO_TOP_RESULTS)/6_final.odb
	$(call layout_flow,$(TOP_CONFIG),$(ECO_TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-gds \
		SLICE_GDS=$(abspath $(ECO_SLICE_DIR)/final.gds) SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)))
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

ECO_TOP_VIEW_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_TOP_HANDOFF)/heather_tdi_$(corner).lib \
	$(ECO_TOP_HANDOFF)/heather_tdi_$(corner).spef) $(foreach mode,$(TOP_VIEW_MODES),$(ECO_TOP_HANDOFF)/heather_tdi_$(mode).sdc) \
	$(ECO_TOP_HANDOFF)/heather_tdi.lef $(ECO_TOP_HANDOFF)/heather_tdi.v $(ECO_TOP_HANDOFF)/heather_tdi.gds \
	$(ECO_TOP_HANDOFF)/heather_tdi_pins.txt

views-eco-top: $(ECO_TOP_VIEW_FILES)

$(ECO_TOP_HANDOFF)/heather_tdi_%_views.sdc: constraints/heather_tdi_%.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(ECO_TOP_HANDOFF)/heather_tdi_%.lib $(ECO_TOP_HANDOFF)/heather_tdi_%.spef: $(ECO_TOP_DIR)/final.def \
		$(ECO_TOP_HANDOFF)/heather_tdi_func_views.sdc $(ECO_SLICE_VIEWS)/tdi_slice_%.lib flow/heather_tdi/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(ECO_TOP_HANDOFF) ODB_FILE=$(ECO_TOP_DIR)/final.odb \
		SDC_FILE=$(ECO_TOP_HANDOFF)/heather_tdi_func_views.sdc SLICE_VIEWS=$(ECO_SLICE_VIEWS) PROJECT_DIR=$(CURDIR) SIGNOFF_MODE=1 \
		$(call layout_script,flow/heather_tdi/views.tcl,$(ECO_TOP_HANDOFF)/views_$*.log)

$(foreach mode,$(TOP_VIEW_MODES),$(ECO_TOP_HANDOFF)/heather_tdi_$(mode).sdc): $(ECO_TOP_HANDOFF)/heather_tdi_%.sdc: \
		$(ECO_TOP_HANDOFF)/heather_tdi_SS.spef $(ECO_TOP_HANDOFF)/heather_tdi_%_views.sdc flow/heather_tdi/views_sdc.tcl
	ODB_FILE=$(ECO_TOP_DIR)/final.odb SDC_FILE=$(ECO_TOP_HANDOFF)/heather_tdi_$*_views.sdc \
		SPEF_FILE=$(ECO_TOP_HANDOFF)/heather_tdi_SS.spef VIEW_SDC=$@ \
		VIEW_LIBS='$(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(ECO_SLICE_VIEWS)/tdi_slice_SS.lib' \
		PROJECT_DIR=$(CURDIR) SIGNOFF_MODE=1 \
		$(call layout_script,flow/heather_tdi/views_sdc.tcl,$(ECO_TOP_HANDOFF)/views_$*_sdc.log)

$(ECO_TOP_HANDOFF)/heather_tdi.lef: $(ECO_TOP_HANDOFF)/heather_tdi_SS.lib flow/heather_tdi/abstract_layers.py
	$(PYTHON) flow/heather_tdi/abstract_layers.py $(ECO_TOP_HANDOFF)/heather_tdi_closed.lef \
		$(ECO_TOP_HANDOFF)/heather_tdi_shapes.lef $@ --exact M7

$(ECO_TOP_HANDOFF)/heather_tdi_pins.txt: $(ECO_TOP_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_order.py $< $@

$(ECO_TOP_HANDOFF)/heather_tdi.v: $(ECO_TOP_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $(ECO_TOP_DIR)/final.v $@

$(ECO_TOP_HANDOFF)/heather_tdi.gds: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# HOLD OF THE MASK PATHS AT THE TOP
# The eight paths from the top's calibration registers into the slices' mask pins, at FF with the top's
# extracted wires and the ECO slice's view, each at least MASK_HOLD_PS. Release 1.1's slice view times
# none of them, so the check must fail on it.
MASK_HOLD_PS := 5
MASK_HOLD = REPORT_CORNER=FF SLICE_VIEWS=$(1) ODB_FILE=$(TOP_DIR)/final.odb SDC_FILE=constraints/heather_tdi_func.sdc \
	SPEF_FILE=$(TOP_DIR)/routed_timing_FF.spef REQUIRED_PS=$(MASK_HOLD_PS) REPORT_FILE=$(2) PROJECT_DIR=$(CURDIR) \
	$(call layout_script,eco/top_mask_hold.tcl,$(2:.txt=.log))

check-mask-hold: $(ECO_SLICE_VIEWS)/tdi_slice_FF.lib
	@mkdir -p $(ECO_TOP_DIR)
	@rm -f $(ECO_TOP_DIR)/mask_hold_FF.txt
	@$(call MASK_HOLD,$(ECO_SLICE_VIEWS),$(ECO_TOP_DIR)/mask_hold_FF.txt)
	@cat $(ECO_TOP_DIR)/mask_hold_FF.txt 2>/dev/null || true
	@grep -q '^MASKHOLD PASS' $(ECO_TOP_DIR)/mask_hold_FF.txt 2>/dev/null \
	    || { echo "MASKHOLD FAIL: see $(ECO_TOP_DIR)/mask_hold_FF.txt"; exit 1; }

check-mask-hold-case:
	@mkdir -p $(BUILD)/cases_eco
	@rm -f $(BUILD)/cases_eco/mask_hold.txt
	@$(call MASK_HOLD,$(SLICE_VIEWS),$(BUILD)/cases_eco/mask_hold.txt)
	@grep -q '^MASKHOLD FAIL: no timed path' $(BUILD)/cases_eco/mask_hold.txt \
	    && echo "MASKHOLD case caught: release 1.1's slice view times no mask path" \
	    || { echo "MASKHOLD case NOT CAUGHT: see $(BUILD)/cases_eco/mask_hold.txt"; exit 1; }

# EQUIVALENCE OF THE ECO NETLIST
# The routed ECO netlist, with its scan chains, against the patched RTL. The hints come from the patched
# RTL's synthesis, whose register names the ECO's new registers take.
equiv-eco: $(ECO_SLICE_DIR)/layout_equiv.pass

$(ECO_SLICE_DIR)/layout_equiv:
	mkdir -p $@

$(ECO_SLICE_DIR)/layout_equiv.pass: $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/synth.v tools/drop_ports.py \
		| $(ECO_SLICE_DIR)/layout_equiv
	rm -f $@
	$(call equivalence_layout,tdi_slice,$(ECO_SLICE_RTL),$(ECO_SLICE_DIR)/layout_equiv,clk_core,$(SLICE_MACRO_LIB),$(ECO_SLICE_DIR)/final.v,$(ECO_SLICE_DIR)/stages)
	touch $@

include eco/checks.mk

# The same run against release 1.1's RTL, which has no mask, must find the ECO netlist different.
EQUIV_ECO_CASE_DIR := $(BUILD)/cases_eco/layout_equiv

$(EQUIV_ECO_CASE_DIR):
	mkdir -p $@

check-equiv-eco-case: $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/synth.v | $(EQUIV_ECO_CASE_DIR)
	@if $(call equivalence_layout_refuted,tdi_slice,$(SLICE_RTL),$(EQUIV_ECO_CASE_DIR),clk_core,$(SLICE_MACRO_LIB),$(ECO_SLICE_DIR)/final.v,$(ECO_SLICE_DIR)/stages); \
	    then echo "EQUIV case caught: the ECO netlist differs from release 1.1's RTL"; \
	    else echo "EQUIV case NOT CAUGHT: no difference found against release 1.1's RTL (see $(EQUIV_ECO_CASE_DIR)/equiv.log)"; exit 1; fi

# THE TOP'S LAYOUT
# Placement, pins, pin order, outline and wires of each revision's top are release 1.1's: the final DEF,
# the pin order and the abstract are compared byte for byte. A DEF with one cell moved must fail.
TOP_FROZEN_FILES = $(TOP_DIR)/final.def:$(ECO_TOP_DIR)/final.def \
	$(TOP_DIR)/views/heather_tdi_pins.txt:$(ECO_TOP_HANDOFF)/heather_tdi_pins.txt

# $(call top_frozen,OLD:NEW pairs)
define top_frozen
	@failed=0; for pair in $(1); do old=$${pair%%:*}; new=$${pair#*:}; \
	    if [ ! -f $$old ] || [ ! -f $$new ]; then echo "TOPFROZEN FAIL: $$old or $$new is missing"; failed=1; \
	    elif ! cmp -s <(grep -v '^#' $$old) <(grep -v '^#' $$new); then echo "TOPFROZEN FAIL: $$new differs from $$old"; failed=1; fi; \
	done; test $$failed -eq 0 && echo "TOPFROZEN PASS: revision $(VARIANT), DEF and pin order as release 1.1"
endef

.PHONY: check-top-frozen-eco check-top-frozen-eco-case
check-top-frozen-eco: SHELL := /bin/bash
check-top-frozen-eco:
	$(call top_frozen,$(TOP_FROZEN_FILES))

check-top-frozen-eco-case: SHELL := /bin/bash
check-top-frozen-eco-case:
	@mkdir -p $(BUILD)/cases_eco
	awk '!moved && /^ *- u_status/ && /PLACED/ { sub(/\( [0-9]+ /, "( 1 "); moved = 1 } { print }' \
	    $(TOP_DIR)/final.def > $(BUILD)/cases_eco/top_moved.def
	@if $(MAKE) --no-print-directory check-top-frozen-eco TOP_FROZEN_FILES=$(TOP_DIR)/final.def:$(BUILD)/cases_eco/top_moved.def; \
	    then echo "TOPFROZEN case NOT CAUGHT"; exit 1; else echo "TOPFROZEN case caught"; fi

# RELEASE 1.2
# make eco builds release 1.1 as it stands, both revisions first, and the ECO on top of it.
.PHONY: eco eco-revision check-cases-eco signoff-eco-slice $(addprefix signoff-eco-,$(REVISIONS)) signoff-eco-cases \
	signoff-eco-handoff

eco: all eco-src synth-eco eco-slice final-eco views-eco equiv-eco runs/tdi_slice_eco_cells.png
	$(foreach revision,$(REVISIONS),$(MAKE) VARIANT=$(revision) eco-revision &&) true

check-cases-eco: check-equiv-eco-case check-mask-hold-case check-top-frozen-eco-case check-bench16-eco check-bench16-eco-case

# Sign-off of release 1.2 follows release 1.1's at each level: the ECO slice once, then each revision's
# top on the ECO slice's views with the project's own checks of the ECO build.
signoff: $(addprefix signoff-eco-,$(REVISIONS)) signoff-eco-cases signoff-eco-handoff

signoff-eco-slice: signoff-slice eco
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/tdi_slice_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tdi_slice_eco; \
	    echo $$? > $(BUILD)/signoff/tdi_slice_eco.exit

$(addprefix signoff-eco-,$(REVISIONS)): signoff-eco-%: signoff-eco-slice signoff-%
	@failed=0; \
	test "$$(cat $(BUILD)/signoff/tdi_slice_eco.exit)" = 0 || failed=1; \
	signoff run signoff/heather_tdi_eco.toml -D variant=$* $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/heather_tdi_eco-$* || failed=1; \
	$(MAKE) VARIANT=$* checks-eco check-mask-hold check-top-frozen-eco compare-views-eco check-abstracts-eco || failed=1; \
	test $$failed -eq 0

signoff-eco-cases: signoff-eco-a
	$(MAKE) check-cases-eco

signoff-eco-handoff: eco
	$(MAKE) handoff-eco

# PICTURE
# The picture needs the viewer's selection, which OpenROAD has only with its window, drawn off screen.
runs/tdi_slice_eco_cells.png: $(ECO_SLICE_DIR)/final.def eco/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash eco/picture.tcl \
		> $(ECO_SLICE_DIR)/picture.log 2>&1
