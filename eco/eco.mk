# RELEASE 2.1: CLIPPED PIXELS, A METAL-ONLY ECO ON RELEASE 2.0
# Release 2.0's RTL, bench, model and scripts stay as they are, and the targets above still build it. The
# ECO's RTL, bench and model are patches in eco/ that make applies to a copy, and its layout is a scripted
# stage on release 2.0's routed slice that takes every cell from the spares (doc/plan.rst, section
# "Release 2.1").
include eco/source.mk
include eco/start.mk
include eco/wiring.mk

ECO_SLICE_DIR := $(ECO_DIR)/tdi_slice
ECO_STAGE_DIR := $(ECO_SLICE_DIR)/stage
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_SLICE_RESULTS := $(ECO_SLICE_DIR)/orfs/results/asap7/tdi_slice/base
ECO_TECH_LEF := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: synth-eco eco-slice final-eco views-eco equiv-eco check-equiv-eco-case clip-paths check-clip-hold \
	check-clip-hold-case eco-tops eco-top

# SYNTHESIS OF THE PATCHED SLICE
# The reference of the ECO's equivalence checks and of sign-off's equiv.
synth-eco: $(ECO_SLICE_DIR)/synth.v

$(ECO_SLICE_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

$(ECO_SLICE_DIR)/synth.v: $(ECO_SLICE_DIR)/synth.stamp
	rm -rf $(ECO_SLICE_DIR)/stages
	SYNTH_MACRO_LIBS='$(SLICE_MACRO_LIB)' SYNTH_MACRO_LEFS='$(SLICE_MACRO_LEF)' \
		$(call synthesize,tdi_slice,$(SLICE_SDC),$(ECO_SLICE_DIR),$(ECO_SLICE_RTL))

# GATE-LEVEL PATCH OF RELEASE 2.0'S SYNTHESIS
# Release 2.0's synthesized netlist with the clip patched in as the layout has it, which sign-off's equiv
# compares with the routed ECO slice. It is proved equal to the patched RTL here, with release 2.0's
# synthesis as hints, and release 2.0's RTL must find it different.
ECO_SYNTH_PATCH_DIR := $(ECO_SLICE_DIR)/synth_patch

.PHONY: equiv-synth-eco check-equiv-synth-eco-case
$(ECO_SLICE_DIR)/synth_patched.v: $(SLICE_DIR)/synth.v eco/synth_patch.py
	@mkdir -p $(dir $@)
	$(PYTHON) eco/synth_patch.py $< $@

equiv-synth-eco: $(ECO_SYNTH_PATCH_DIR)/equiv.pass

# The checker's folder is resolved when the recipe starts, so the netlist and hints are put in place first.
$(ECO_SYNTH_PATCH_DIR)/synth.v: $(ECO_SLICE_DIR)/synth_patched.v
	rm -rf $(ECO_SYNTH_PATCH_DIR) && mkdir -p $(ECO_SYNTH_PATCH_DIR)
	cp -r $(SLICE_DIR)/stages $(ECO_SYNTH_PATCH_DIR)/stages
	cp $< $@

$(ECO_SYNTH_PATCH_DIR)/equiv.pass: $(ECO_SYNTH_PATCH_DIR)/synth.v $(ECO_SRC)/patched
	rm -f $@
	$(call equivalence,tdi_slice,$(ECO_SLICE_RTL),$(ECO_SYNTH_PATCH_DIR),clk_core,$(SLICE_MACRO_LIB))
	touch $@

SYNTH_PATCH_CASE_DIR := $(ECO_CASE_DIR)/synth_patch

$(SYNTH_PATCH_CASE_DIR)/synth.v: $(ECO_SLICE_DIR)/synth_patched.v
	rm -rf $(SYNTH_PATCH_CASE_DIR) && mkdir -p $(SYNTH_PATCH_CASE_DIR)
	cp -r $(SLICE_DIR)/stages $(SYNTH_PATCH_CASE_DIR)/stages
	cp $< $@

check-equiv-synth-eco-case: $(SYNTH_PATCH_CASE_DIR)/synth.v
	@if ( $(call equivalence,tdi_slice,$(SLICE_RTL),$(SYNTH_PATCH_CASE_DIR),clk_core,$(SLICE_MACRO_LIB)) ) > /dev/null 2>&1; \
	    then echo "EQUIV case NOT CAUGHT: the patched netlist equals release 2.0's RTL"; exit 1; fi
	@grep -qE '"verdict": *"NOT-EQUIVALENT"' $(SYNTH_PATCH_CASE_DIR)/equiv/report.json \
	    && echo "EQUIV case caught: the patched netlist differs from release 2.0's RTL" \
	    || { echo "EQUIV case NOT CAUGHT: no difference found (see $(SYNTH_PATCH_CASE_DIR)/equiv.log)"; exit 1; }

# ECO STAGE
# Four steps on release 2.0's final DEF, once the start check has passed:
#   map:    the clip logic on spare cells, found by query, and the connection plan
#   patch:  the plan applied to the DEF text, every untouched net left byte for byte
#   route:  a scratch session in which every held net is special, routing the new wiring on M2 to M4
#   splice: the new wiring added to the patched DEF
eco-slice: $(ECO_SLICE_DIR)/eco.def

# The spare map is written by release 2.0's spare check.
$(SLICE_DIR)/spare_map.tsv: $(SLICE_DIR)/final.def
	$(MAKE) check-spares-slice

$(ECO_STAGE_DIR)/eco.stamp: $(ECO_START_PASS) $(SLICE_DIR)/spare_map.tsv FORCE
	@mkdir -p $(dir $@)
	@{ echo "NUM_CORES=$(NUM_CORES)"; sha256sum $(SLICE_DIR)/final.def $(SLICE_DIR)/spare_map.tsv eco/clip_map.tcl \
	   eco/clip_route.tcl eco/patch_def.py tools/tools.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE_DIR)/eco.def: $(ECO_STAGE_DIR)/eco.stamp
	rm -f $@ $(ECO_STAGE_DIR)/*.tsv $(ECO_STAGE_DIR)/*.def
	START_DEF=$(SLICE_DIR)/final.def SPARE_MAP=$(SLICE_DIR)/spare_map.tsv ECO_OUT=$(ECO_STAGE_DIR) \
		$(call layout_script,eco/clip_map.tcl,$(ECO_STAGE_DIR)/map.log)
	grep '^eco:' $(ECO_STAGE_DIR)/map.log
	$(PYTHON) eco/patch_def.py patch $(SLICE_DIR)/final.def --plan $(ECO_STAGE_DIR)/eco_plan.tsv \
		--nets $(ECO_STAGE_DIR)/eco_nets.tsv --pins $(ECO_STAGE_DIR)/eco_pins.tsv --tech-lef $(ECO_TECH_LEF) \
		--cuts $(ECO_STAGE_DIR)/eco_cuts.tsv --nets-out $(ECO_SLICE_DIR)/eco_nets.tsv --output $(ECO_STAGE_DIR)/patched.def
	PATCHED_DEF=$(ECO_STAGE_DIR)/patched.def ECO_NETS=$(ECO_SLICE_DIR)/eco_nets.tsv ECO_OUT=$(ECO_STAGE_DIR) \
		$(call layout_script,eco/clip_route.tcl,$(ECO_STAGE_DIR)/route.log)
	grep '^eco:' $(ECO_STAGE_DIR)/route.log
	$(PYTHON) eco/patch_def.py splice $(ECO_STAGE_DIR)/patched.def --scratch $(ECO_STAGE_DIR)/scratch_routed.def \
		--nets $(ECO_SLICE_DIR)/eco_nets.tsv --branches $(ECO_STAGE_DIR)/eco_branches.tsv --tech-lef $(ECO_TECH_LEF) \
		--output $@.new
	cp $(ECO_STAGE_DIR)/eco_spares.tsv $(ECO_STAGE_DIR)/upper_shapes.tsv $(ECO_STAGE_DIR)/eco_cuts.tsv \
		$(ECO_STAGE_DIR)/eco_branches.tsv $(ECO_SLICE_DIR)
	$(call router_wiring_check,$@.new,$(ECO_SLICE_DIR)/eco_wiring.log)
	DEF_FILE=$@.new CHECK_REPORT=$(ECO_SLICE_DIR)/eco_drc.rpt \
		$(call layout_script,eco/check_layout.tcl,$(ECO_SLICE_DIR)/eco_check.log)
	grep '^eco:' $(ECO_SLICE_DIR)/eco_check.log
	@grep -q ' 0 design rule violations' $(ECO_SLICE_DIR)/eco_check.log \
	    || { echo "eco: design rule violations in $(ECO_SLICE_DIR)/eco_drc.rpt"; exit 1; }
	mv $@.new $@

# The stage's own checks on damaged copies of its DEF: the M4 segment of eco_clip_entry taken out (an open),
# and one of its vias drawn again 36 nm away (a spacing fault). Each must fail.
.PHONY: check-eco-layout-case
check-eco-layout-case: $(ECO_SLICE_DIR)/eco.def
	@mkdir -p $(ECO_CASE_DIR)/layout
	awk '/^    - eco_clip_entry /{net = 1} net && /^      NEW M4 / && !done {done = 1; next} {print} /;$$/{net = 0}' \
	    $< > $(ECO_CASE_DIR)/layout/open.def
	@if ( $(call router_wiring_check,$(ECO_CASE_DIR)/layout/open.def,$(ECO_CASE_DIR)/layout/open.log) ) > /dev/null 2>&1; \
	    then echo "WIRING case NOT CAUGHT: see $(ECO_CASE_DIR)/layout/open.log"; exit 1; \
	    else grep -m1 -E '^(Open|DeadEnd) eco_clip_entry ' $(ECO_CASE_DIR)/layout/open.log \
	        && echo "WIRING case caught: eco_clip_entry open" \
	        || { echo "WIRING case NOT CAUGHT on eco_clip_entry: see $(ECO_CASE_DIR)/layout/open.log"; exit 1; }; fi
	awk '/^    - eco_clip_entry /{net = 1} net && /^      NEW M3 \( [0-9]+ [0-9]+ \) VIA34$$/ && !done {done = 1; print; \
	    $$0 = "      NEW M3 ( " $$4 + 36 " " $$5 " ) VIA34"} {print} /;$$/{net = 0}' \
	    $< > $(ECO_CASE_DIR)/layout/spacing.def
	DEF_FILE=$(ECO_CASE_DIR)/layout/spacing.def CHECK_REPORT=$(ECO_CASE_DIR)/layout/spacing_drc.rpt \
		$(call layout_script,eco/check_layout.tcl,$(ECO_CASE_DIR)/layout/spacing.log)
	@grep -q ' 0 design rule violations' $(ECO_CASE_DIR)/layout/spacing.log \
	    && { echo "DRC case NOT CAUGHT: see $(ECO_CASE_DIR)/layout/spacing.log"; exit 1; } \
	    || { grep '^eco:' $(ECO_CASE_DIR)/layout/spacing.log; echo "DRC case caught: a via 36 nm from another"; }

# FINAL STAGE
# As release 2.0's: the flow's final step on the ECO's database, for the final DEF, netlist and GDS.
final-eco: $(ECO_SLICE_DIR)/final.def

$(ECO_SLICE_DIR)/final.stamp: $(ECO_SLICE_DIR)/eco.def FORCE
	$(call stamp,$(ECO_SLICE_DIR)/eco.def $(SLICE_DIR)/routed.sdc eco/def_to_db.tcl flow/tdi_slice/config.mk tools/tools.mk)

$(ECO_SLICE_DIR)/final.def: $(ECO_SLICE_DIR)/final.stamp
	mkdir -p $(ECO_SLICE_RESULTS)
	rm -f $(ECO_SLICE_RESULTS)/6_*
	DEF_FILE=$(ECO_SLICE_DIR)/eco.def ODB_FILE=$(ECO_SLICE_RESULTS)/5_route.odb $(call layout_script,eco/def_to_db.tcl,$(ECO_SLICE_DIR)/eco_db.log)
	cp $(SLICE_DIR)/routed.sdc $(ECO_SLICE_RESULTS)/5_route.sdc
	$(call layout_flow,flow/tdi_slice/config.mk,$(ECO_SLICE_DIR)/orfs,$(SLICE_DIR)/synth.v,do-finish do-gds)
	cp $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_DIR)/final.odb
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_DIR)/final.v
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_DIR)/final.gds
	cp $(ECO_SLICE_RESULTS)/6_final.def $@

# VIEWS
# Written as release 2.0's, from the same constraints, so that the two sets compare arc by arc.
ECO_SLICE_VIEWS := $(ECO_SLICE_DIR)/views
ECO_SLICE_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE_VIEWS)/tdi_slice_$(corner).lib \
	$(ECO_SLICE_VIEWS)/tdi_slice_$(corner).spef) $(ECO_SLICE_VIEWS)/tdi_slice.lef \
	$(foreach mode,$(SLICE_VIEW_MODES),$(ECO_SLICE_VIEWS)/tdi_slice_$(mode).sdc) \
	$(ECO_SLICE_VIEWS)/tdi_slice.v $(ECO_SLICE_VIEWS)/tdi_slice.gds $(ECO_SLICE_VIEWS)/tdi_slice_pins.txt \
	$(ECO_SLICE_VIEWS)/tdi_slice.def

views-eco: $(ECO_SLICE_VIEW_FILES)

$(ECO_SLICE_VIEWS)/tdi_slice_%.lib: $(ECO_SLICE_DIR)/final.def $(SLICE_VIEWS)/tdi_slice_views.sdc flow/scripts/write_views.tcl
	@mkdir -p $(dir $@)
	VIEW_CORNER=$* VIEW_DIR=$(ECO_SLICE_VIEWS) ODB_FILE=$(ECO_SLICE_DIR)/final.odb SDC_FILE=$(SLICE_VIEWS)/tdi_slice_views.sdc \
		SPEF_FILE=$(ECO_SLICE_DIR)/routed_timing_$*.spef \
		$(call layout_script,flow/scripts/write_views.tcl,$(ECO_SLICE_VIEWS)/views_$*.log)

$(ECO_SLICE_VIEWS)/tdi_slice.lef: $(ECO_SLICE_VIEWS)/tdi_slice_SS.lib flow/scripts/abstract_edges.py
	$(PYTHON) flow/scripts/abstract_edges.py $(ECO_SLICE_VIEWS)/tdi_slice_closed.lef $(ECO_SLICE_VIEWS)/tdi_slice_shapes.lef $@ \
		--layers M4 M5 M6 --band 0.6 --def $(ECO_SLICE_DIR)/final.def --tech-lef $(ECO_TECH_LEF) --cut-layers V4 V5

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

$(ECO_SLICE_VIEWS)/tdi_slice.def: $(ECO_SLICE_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $< $@

# NEW PATHS
# Every timing path through an ECO cell, from the final database with each corner's extracted parasitics:
# setup at SS and hold at SS and FF. Hold at FF must be at least CLIP_HOLD_PS in the slice's own timing.
CLIP_HOLD_PS := 5
# $(call CLIP_PATHS,REPORT,SPARE_LIST): SS first, then FF, which gives the verdict
CLIP_PATHS = rm -f $(1) && for corner in SS FF; do REPORT_CORNER=$$corner HOLD_CORNER=FF REPORT_FILE=$(1) \
	ODB_FILE=$(ECO_SLICE_DIR)/final.odb SDC_FILE=$(SLICE_SDC) SPEF_DIR=$(ECO_SLICE_DIR) ECO_SPARES=$(2) \
	REQUIRED_PS=$(CLIP_HOLD_PS) PROJECT_DIR=$(CURDIR) \
	$(call layout_script,eco/clip_paths.tcl,$(1:.txt=)_$$corner.log) || exit 1; done

clip-paths: $(ECO_SLICE_DIR)/clip_paths.txt

$(ECO_SLICE_DIR)/clip_paths.txt: $(ECO_SLICE_VIEWS)/tdi_slice_FF.lib $(ECO_SLICE_VIEWS)/tdi_slice_SS.lib eco/clip_paths.tcl
	$(call CLIP_PATHS,$@.new,$(ECO_SLICE_DIR)/eco_spares.tsv)
	mv $@.new $@

check-clip-hold: $(ECO_SLICE_DIR)/clip_paths.txt
	@grep -vE '^CLIPHOLD' $< | head -60
	@grep -E '^CLIPHOLD (PASS|FAIL)' $< || echo "CLIPHOLD FAIL: no result in $<"
	@grep -q '^CLIPHOLD PASS' $<

# A list that names a spare the ECO leaves unused must fail: that cell has no paths.
check-clip-hold-case: $(ECO_SLICE_DIR)/clip_paths.txt
	@mkdir -p $(ECO_CASE_DIR)
	@{ head -2 $(ECO_SLICE_DIR)/eco_spares.tsv; printf 'spare_s0_nand0\tNAND2x1_ASAP7_75t_R\tunused\tA=x\tY=x\n'; } \
	    > $(ECO_CASE_DIR)/clip_spares.tsv
	@$(call CLIP_PATHS,$(ECO_CASE_DIR)/clip_paths.txt,$(ECO_CASE_DIR)/clip_spares.tsv) || true
	@grep -q '^CLIPHOLD FAIL: spare_s0_nand0 has no timed path' $(ECO_CASE_DIR)/clip_paths.txt \
	    && echo "CLIPHOLD case caught: a spare without paths" \
	    || { echo "CLIPHOLD case NOT CAUGHT: see $(ECO_CASE_DIR)/clip_paths.txt"; exit 1; }

# EQUIVALENCE OF THE ECO SLICE
# The routed ECO netlist, with its chains and spares, against the patched RTL. The hints come from the
# patched RTL's synthesis. The clip registers keep their spare names; registers are left free, so they take part
# through the registers that they feed.
equiv-eco: $(ECO_SLICE_DIR)/layout_equiv.pass

$(ECO_SLICE_DIR)/layout_equiv:
	mkdir -p $@

$(ECO_SLICE_DIR)/layout_equiv.pass: $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/synth.v tools/drop_ports.py \
		| $(ECO_SLICE_DIR)/layout_equiv
	rm -f $@
	$(call equivalence_layout,tdi_slice,$(ECO_SLICE_RTL),$(ECO_SLICE_DIR)/layout_equiv,clk_core,$(SLICE_MACRO_LIB),$(ECO_SLICE_DIR)/final.v,$(ECO_SLICE_DIR)/stages)
	touch $@

# The same run against release 2.0's RTL, which has no clip, must find the ECO slice different.
EQUIV_ECO_CASE_DIR := $(ECO_CASE_DIR)/layout_equiv

$(EQUIV_ECO_CASE_DIR):
	mkdir -p $@

check-equiv-eco-case: $(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/synth.v | $(EQUIV_ECO_CASE_DIR)
	@if $(call equivalence_layout_refuted,tdi_slice,$(SLICE_RTL),$(EQUIV_ECO_CASE_DIR),clk_core,$(SLICE_MACRO_LIB),$(ECO_SLICE_DIR)/final.v,$(ECO_SLICE_DIR)/stages); \
	    then echo "EQUIV case caught: the ECO slice differs from release 2.0's RTL"; \
	    else echo "EQUIV case NOT CAUGHT: no difference found against release 2.0's RTL (see $(EQUIV_ECO_CASE_DIR)/equiv.log)"; exit 1; fi

# TOPS OF RELEASE 2.1
# Each revision's top keeps release 2.0's netlist, placement and wires. Its GDS is merged again with the ECO
# slice's, and its views are written again on the ECO slice's views.
ECO_TOP_DIR := $(ECO_DIR)/heather_tdi/$(VARIANT)
ECO_TOP_RESULTS := $(ECO_TOP_DIR)/orfs/results/asap7/heather_tdi/base
ECO_TOP_HANDOFF := $(ECO_TOP_DIR)/views

eco-top: $(ECO_TOP_DIR)/final.gds views-eco-top

eco-tops:
	$(foreach revision,$(REVISIONS),$(MAKE) VARIANT=$(revision) eco-top &&) true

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

.PHONY: views-eco-top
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

# THE TOPS' LAYOUT
# Placement, pins, pin order, outline and wires of each revision's top are release 2.0's: the final DEF and
# the pin order are compared byte for byte. A DEF with one cell moved must fail.
TOP_FROZEN_FILES = $(TOP_DIR)/final.def:$(ECO_TOP_DIR)/final.def \
	$(TOP_DIR)/views/heather_tdi_pins.txt:$(ECO_TOP_HANDOFF)/heather_tdi_pins.txt

# $(call top_frozen,OLD:NEW pairs)
define top_frozen
	@failed=0; for pair in $(1); do old=$${pair%%:*}; new=$${pair#*:}; \
	    if [ ! -f $$old ] || [ ! -f $$new ]; then echo "TOPFROZEN FAIL: $$old or $$new is missing"; failed=1; \
	    elif ! cmp -s <(grep -v '^#' $$old) <(grep -v '^#' $$new); then echo "TOPFROZEN FAIL: $$new differs from $$old"; failed=1; fi; \
	done; test $$failed -eq 0 && echo "TOPFROZEN PASS: revision $(VARIANT), DEF and pin order as release 2.0"
endef

.PHONY: check-top-frozen-eco check-top-frozen-eco-case
check-top-frozen-eco: SHELL := /bin/bash
check-top-frozen-eco:
	$(call top_frozen,$(TOP_FROZEN_FILES))

check-top-frozen-eco-case: SHELL := /bin/bash
check-top-frozen-eco-case:
	@mkdir -p $(ECO_CASE_DIR)
	awk '!moved && /^ *- u_status/ && /PLACED/ { sub(/\( [0-9]+ /, "( 1 "); moved = 1 } { print }' \
	    $(TOP_DIR)/final.def > $(ECO_CASE_DIR)/top_moved.def
	@if $(MAKE) --no-print-directory check-top-frozen-eco TOP_FROZEN_FILES=$(TOP_DIR)/final.def:$(ECO_CASE_DIR)/top_moved.def; \
	    then echo "TOPFROZEN case NOT CAUGHT"; exit 1; else echo "TOPFROZEN case caught"; fi

include eco/checks.mk

# PICTURE
# The ECO's cells and wires over the slice, drawn off screen, because the selection needs OpenROAD's window.
runs/tdi_slice_eco.png: $(ECO_SLICE_DIR)/final.def eco/picture.tcl
	DEF_FILE=$< ECO_NETS=$(ECO_SLICE_DIR)/eco_nets.tsv ECO_SPARES=$(ECO_SLICE_DIR)/eco_spares.tsv IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash eco/picture.tcl > $(ECO_SLICE_DIR)/picture.log 2>&1

# RELEASE 2.1
# make builds release 2.0 as it stands, both revisions first, and the ECO on top of it.
.PHONY: eco check-cases-eco-layout signoff-eco-slice $(addprefix signoff-eco-,$(REVISIONS)) signoff-eco-cases \
	signoff-eco-handoff

eco: eco-src synth-eco eco-slice final-eco views-eco clip-paths equiv-eco equiv-synth-eco runs/tdi_slice_eco.png
	$(MAKE) eco-tops

check-cases-eco-layout: check-equiv-eco-case check-equiv-synth-eco-case check-clip-hold-case check-top-frozen-eco-case eco-start-check-case \
	check-wiring-eco-case check-eco-layout-case

signoff-eco-slice: all
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/tdi_slice_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tdi_slice_eco; \
	    echo $$? > $(BUILD)/signoff/tdi_slice_eco.exit

$(addprefix signoff-eco-,$(REVISIONS)): signoff-eco-%: signoff-eco-slice
	@failed=0; \
	test "$$(cat $(BUILD)/signoff/tdi_slice_eco.exit)" = 0 || failed=1; \
	signoff run signoff/heather_tdi_eco.toml -D variant=$* $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/heather_tdi_eco-$* || failed=1; \
	$(MAKE) VARIANT=$* checks-eco check-top-frozen-eco compare-views-eco check-abstracts-eco || failed=1; \
	test $$failed -eq 0

# The cases of the ECO's own checks, and those of release 2.0's checks that run on the ECO build, whose drop
# analysis case reads the ECO's sign-off power.
RELEASE_CHECK_CASES := check-xcheck-case check-scan-case check-chain-table-case check-abstract-case \
	check-macro-power-case check-ir-case check-spares-case hold-buffers-case

signoff-eco-cases: signoff-eco-a
	$(MAKE) check-cases-eco check-cases-eco-layout check-bench16-eco-case
	$(MAKE) VARIANT=a IR_SLICE_RUN=$(BUILD)/signoff/tdi_slice_eco IR_TOP_RUN=$(BUILD)/signoff/heather_tdi_eco-a \
		$(RELEASE_CHECK_CASES)
	$(MAKE) check-clip-hold check-wiring-eco check-bench16-eco

signoff-eco-handoff: $(addprefix signoff-eco-,$(REVISIONS))
	$(MAKE) handoff-eco
