VARIANT   ?= a
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
PYTHON    ?= python3

export VARIANT FLOW_HOME

BUILD     := build
SLICE_DIR := $(BUILD)/tdi_slice
SLICE_RESULTS := $(SLICE_DIR)/orfs/results/asap7/tdi_slice/base

.PHONY: all revision slice synth-slice equiv-slice floorplan-slice place-slice cts-slice route-slice final-slice views-slice lead-slice \
	check-floorplan-slice clean-slice FORCE

# Every result of both revisions. One slice layout serves both, so it is built once, and each revision
# adds its top's targets to revision.
REVISIONS := a b
all: slice
	$(foreach revision,$(REVISIONS),$(MAKE) VARIANT=$(revision) revision &&) true

revision: slice

# SIGN-OFF
# Every level of both revisions from committed files to GDS, then the sign-off command at each level and
# the project's own checks. The slice is signed off once, ahead of the tops, since the tops' level check
# reads its run. The revisions and the checks' bad-input cases are independent, so make -j3 signoff runs
# them side by side. A failed run does not stop the others, and the target fails if any did.
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv from these runs.
SIGNOFF_FLAGS ?=
SLICE_LEVEL := tdi_slice_1500
TOP_LEVEL   := heather_tdi_1500

.PHONY: signoff signoff-slice signoff-cases signoff-handoff $(addprefix signoff-,$(REVISIONS))
signoff: $(addprefix signoff-,$(REVISIONS)) signoff-cases signoff-handoff

signoff-slice: all
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(SLICE_LEVEL).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(SLICE_LEVEL); \
	    echo $$? > $(BUILD)/signoff/$(SLICE_LEVEL).exit

$(addprefix signoff-,$(REVISIONS)): signoff-%: signoff-slice
	@failed=0; \
	test "$$(cat $(BUILD)/signoff/$(SLICE_LEVEL).exit)" = 0 || failed=1; \
	signoff run signoff/$(TOP_LEVEL).toml -D variant=$* $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/$(TOP_LEVEL)-$* || failed=1; \
	$(MAKE) VARIANT=$* checks || failed=1; \
	test $$failed -eq 0

# The hand-off folder of both revisions, with its read-back, drop-in and pin checks and the spare maps. The
# tops' maps come from their checks.
signoff-handoff: $(addprefix signoff-,$(REVISIONS))
	$(MAKE) check-spares-slice
	$(MAKE) handoff-folder

# The cases read revision A's layout and sign-off runs.
signoff-cases: signoff-a
	$(MAKE) check-cases

include tools/tools.mk
-include model/model.mk
-include flow/heather_tdi/heather_tdi.mk
-include flow/checks.mk
include flow/spares.mk
include flow/ci.mk
include flow/handoff.mk
include flow/hold_trace.mk

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage is
# redone for a new content and never for a new date. Each layout stage starts from the database that the
# stage before it saved, because a stage that is not redone leaves the flow's own results stale.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(if $(findstring /tdi_slice/,$@),,VARIANT=$(VARIANT) )NUM_CORES=$(NUM_CORES)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SLICE SOURCES
SLICE_RTL := \
	rtl/tdi_pkg.sv \
	rtl/tdi_clock_gate.sv \
	rtl/tdi_rf_128x64.sv \
	rtl/tdi_sum_port.sv \
	rtl/tdi_forward.sv \
	rtl/tdi_steering.sv \
	rtl/tdi_line_control.sv \
	rtl/tdi_knee_config.sv \
	rtl/tdi_merge.sv \
	rtl/tdi_compander.sv \
	rtl/tdi_slice.sv
SLICE_SDC   := constraints/tdi_slice_func.sdc
SLICE_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SLICE_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SLICE_FLOOR := flow/tdi_slice/config.mk flow/tdi_slice/pins.tcl flow/tdi_slice/macros.tcl \
	flow/tdi_slice/pdn.tcl flow/scripts/scan_swap.tcl
SLICE_PLACE := flow/tdi_slice/config.mk flow/tdi_slice/port_registers.tcl flow/tdi_slice/scan.tcl flow/scripts/scan_stitch.tcl \
	flow/tdi_slice/spares.tcl flow/tdi_slice/spare_plan.tsv flow/scripts/spare_cells.tcl

slice: synth-slice equiv-slice place-slice cts-slice route-slice final-slice views-slice lead-slice

# SYNTHESIS
synth-slice: $(SLICE_DIR)/synth.v $(SLICE_DIR)/synth_slvt.txt

$(SLICE_DIR)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.stamp
	rm -rf $(SLICE_DIR)/stages
	SYNTH_MACRO_LIBS='$(SLICE_MACRO_LIB)' SYNTH_MACRO_LEFS='$(SLICE_MACRO_LEF)' \
		$(call synthesize,tdi_slice,$(SLICE_SDC),$(SLICE_DIR),$(SLICE_RTL))

$(SLICE_DIR)/%_slvt.txt: $(SLICE_DIR)/%.v scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $< > $@.new && mv $@.new $@
	cat $@

$(SLICE_DIR)/%_slvt.txt: $(SLICE_DIR)/%.def scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $< > $@.new && mv $@.new $@
	cat $@

equiv-slice: $(SLICE_DIR)/equiv.pass

$(SLICE_DIR)/equiv.pass: $(SLICE_DIR)/synth.v
	rm -f $@
	$(call equivalence,tdi_slice,$(SLICE_RTL),$(SLICE_DIR),clk_core,$(SLICE_MACRO_LIB))
	touch $@

# The routed netlist, with its scan chains and spare cells, against the RTL, with scan_en held low
EQUIV_CASE_DIR := $(BUILD)/checks/equiv_final_case
.PHONY: equiv-final-slice
equiv-final-slice: $(SLICE_DIR)/final_equiv/equiv.pass

# The checker's macro resolves the level folder when the recipe starts, so the folders are made first.
$(SLICE_DIR)/final_equiv $(EQUIV_CASE_DIR)/run:
	mkdir -p $@

$(SLICE_DIR)/final_equiv/equiv.pass: $(SLICE_DIR)/final.def | $(SLICE_DIR)/final_equiv
	rm -f $@
	$(call equivalence_layout,tdi_slice,$(SLICE_RTL),$(SLICE_DIR)/final_equiv,clk_core,$(SLICE_MACRO_LIB),$(SLICE_DIR)/final.v,$(SLICE_DIR)/stages)
	touch $@

# The same proof against the RTL without the column mask in the compander's select stage must find the
# difference.
.PHONY: check-equiv-final-case equiv-final-case-rtl
equiv-final-case-rtl: | $(EQUIV_CASE_DIR)/run
	rm -rf $(EQUIV_CASE_DIR)/rtl && cp -r rtl $(EQUIV_CASE_DIR)/rtl
	patch -s -p1 -d $(EQUIV_CASE_DIR) < tests/cases/mask_not_selected.patch

check-equiv-final-case: $(SLICE_DIR)/final.def equiv-final-case-rtl
	$(call equivalence_layout_refuted,tdi_slice,$(addprefix $(EQUIV_CASE_DIR)/,$(SLICE_RTL)),$(EQUIV_CASE_DIR)/run,clk_core,$(SLICE_MACRO_LIB),$(SLICE_DIR)/final.v,$(SLICE_DIR)/stages)
	@echo "EQUIV_FINAL case caught: the routed slice differs from the RTL without the mask in the select stage"

# FLOORPLAN
floorplan-slice: $(SLICE_DIR)/floorplan.def

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth.v FORCE
	$(call stamp,$(SLICE_DIR)/synth.v $(SLICE_SDC) $(SLICE_FLOOR) tools/tools.mk)

$(SLICE_DIR)/floorplan.def: $(SLICE_DIR)/floorplan.stamp
	$(call layout_flow,flow/tdi_slice/config.mk,$(SLICE_DIR)/orfs,$(SLICE_DIR)/synth.v,do-yosys do-1_synth do-floorplan)
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_DIR)/floorplan.odb
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_DIR)/floorplan.sdc
	ODB_FILE=$(SLICE_DIR)/floorplan.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(SLICE_DIR)/floorplan_def.log)

# PLACEMENT
place-slice: $(SLICE_DIR)/placed.def $(SLICE_DIR)/placed_slvt.txt $(SLICE_DIR)/placed_timing.rpt $(SLICE_DIR)/placed.png

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/floorplan.def FORCE
	$(call stamp,$(SLICE_DIR)/floorplan.def $(SLICE_SDC) $(SLICE_PLACE) tools/tools.mk)

$(SLICE_DIR)/placed.def: $(SLICE_DIR)/place.stamp
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_DIR)/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_DIR)/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(call layout_flow,flow/tdi_slice/config.mk,$(SLICE_DIR)/orfs,$(SLICE_DIR)/synth.v,do-place)
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_DIR)/placed.odb
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_DIR)/placed.sdc
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_DIR)/scan_chains.txt
	cp $(SLICE_RESULTS)/spare_points.tsv $(SLICE_DIR)/spare_points.tsv
	ODB_FILE=$(SLICE_DIR)/placed.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(SLICE_DIR)/placed_def.log)

$(SLICE_DIR)/placed_timing.rpt: $(SLICE_DIR)/placed.def flow/scripts/report_timing.tcl
	ODB_FILE=$(SLICE_DIR)/placed.odb SDC_FILE=$(SLICE_SDC) REPORT_FILE=$@ REPORT_CORNER=SS CLOCK_TREE_BUILT=0 \
		$(call layout_script,flow/scripts/report_timing.tcl,$(SLICE_DIR)/placed_timing.log)

$(SLICE_DIR)/placed.png: $(SLICE_DIR)/placed.def flow/scripts/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/scripts/save_image.tcl > $(SLICE_DIR)/placed_image.log 2>&1

# CLOCK TREE
cts-slice: $(SLICE_DIR)/cts.def $(SLICE_DIR)/cts_timing_SS.rpt $(SLICE_DIR)/cts_timing_FF.rpt

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/placed.def FORCE
	$(call stamp,$(SLICE_DIR)/placed.def flow/tdi_slice/config.mk flow/tdi_slice/cts_pre.tcl flow/tdi_slice/cts_post.tcl $(SLICE_SDC) tools/tools.mk)

$(SLICE_DIR)/cts.def: $(SLICE_DIR)/cts.stamp
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_DIR)/placed.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_DIR)/placed.sdc $(SLICE_RESULTS)/3_place.sdc
	$(call layout_flow,flow/tdi_slice/config.mk,$(SLICE_DIR)/orfs,$(SLICE_DIR)/synth.v,do-cts)
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_DIR)/cts.odb
	cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE_DIR)/cts.sdc
	ODB_FILE=$(SLICE_DIR)/cts.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(SLICE_DIR)/cts_def.log)

$(SLICE_DIR)/cts_timing_%.rpt: $(SLICE_DIR)/cts.def flow/scripts/report_timing.tcl
	ODB_FILE=$(SLICE_DIR)/cts.odb SDC_FILE=$(SLICE_SDC) REPORT_FILE=$@ REPORT_CORNER=$* CLOCK_TREE_BUILT=1 \
		$(call layout_script,flow/scripts/report_timing.tcl,$(SLICE_DIR)/cts_timing_$*.log)

# ROUTING
route-slice: $(SLICE_DIR)/routed.def

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/cts.def FORCE
	$(call stamp,$(SLICE_DIR)/cts.def flow/tdi_slice/config.mk flow/tdi_slice/grt_pre.tcl flow/tdi_slice/grt_post.tcl \
		tools/tools.mk)

$(SLICE_DIR)/routed.def: $(SLICE_DIR)/route.stamp
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_DIR)/cts.odb $(SLICE_RESULTS)/4_cts.odb
	cp $(SLICE_DIR)/cts.sdc $(SLICE_RESULTS)/4_cts.sdc
	$(call layout_flow,flow/tdi_slice/config.mk,$(SLICE_DIR)/orfs,$(SLICE_DIR)/synth.v,do-route)
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_DIR)/routed.odb
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_DIR)/routed.sdc
	ODB_FILE=$(SLICE_DIR)/routed.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(SLICE_DIR)/routed_def.log)

# FINAL STAGE
# Filler cells are placed with the routing. This stage writes the final database, DEF and netlist, and
# streams the GDS with the register files as empty cells.
final-slice: $(SLICE_DIR)/final.def $(SLICE_DIR)/final_slvt.txt $(SLICE_DIR)/routed.png runs/tdi_slice_routed.png \
	runs/tdi_slice_spares.png

$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/routed.def FORCE
	$(call stamp,$(SLICE_DIR)/routed.def flow/tdi_slice/config.mk tools/tools.mk)

$(SLICE_DIR)/final.def: $(SLICE_DIR)/final.stamp
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_DIR)/routed.odb $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE_DIR)/routed.sdc $(SLICE_RESULTS)/5_route.sdc
	rm -f $(SLICE_RESULTS)/6_*
	$(call layout_flow,flow/tdi_slice/config.mk,$(SLICE_DIR)/orfs,$(SLICE_DIR)/synth.v,do-finish do-gds)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_DIR)/final.odb
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_DIR)/final.v
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_DIR)/final.gds
	cp $(SLICE_RESULTS)/6_final.def $@

$(SLICE_DIR)/routed.png: $(SLICE_DIR)/final.def flow/scripts/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/scripts/save_image.tcl > $(SLICE_DIR)/routed_image.log 2>&1

runs/tdi_slice_routed.png: $(SLICE_DIR)/routed.png
	cp $< $@

# The spare cells drawn over the slice. The picture needs the viewer's selection, which OpenROAD has only
# with its window, drawn off screen.
runs/tdi_slice_spares.png: $(SLICE_DIR)/final.def flow/scripts/spare_picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash flow/scripts/spare_picture.tcl \
		> $(SLICE_DIR)/spare_picture.log 2>&1

# FLOORPLAN CHECK
# The last layout that the slice reached is held to its floorplan targets.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_MACRO_LEF)
SLICE_LAST_DEF = $(firstword $(wildcard $(SLICE_DIR)/routed.def $(SLICE_DIR)/cts.def) $(SLICE_DIR)/placed.def)

# A miss that signoff/pending lists under floorplan_slice_ITEM (the item's colons as underscores) stays open;
# any other miss, or a log without its summary, fails.
check-floorplan-slice: $(SLICE_DIR)/placed.def flow/tdi_slice/floorplan_targets.tcl scripts/pending_misses.py
	-CHECK_DEF=$(SLICE_LAST_DEF) CHECK_LEFS='$(SLICE_LEFS)' \
		CHECK_TARGETS=flow/tdi_slice/floorplan_targets.tcl CHECK_CONFIG=flow/tdi_slice/config.mk \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_DIR)/check_floorplan.log 2>&1
	grep -E '^(PASS|FAIL|NOTE)' $(SLICE_DIR)/check_floorplan.log
	$(PYTHON) scripts/pending_misses.py $(SLICE_DIR)/check_floorplan.log --pending signoff/pending --prefix floorplan_slice

# The pending rule on three bad inputs: a listed miss passes, the same miss unlisted fails, and a log cut
# short fails.
FLOORPLAN_PENDING_CASE := tests/cases/floorplan_pending

check-floorplan-pending-case:
	@$(PYTHON) scripts/pending_misses.py $(FLOORPLAN_PENDING_CASE)/check.log --pending $(FLOORPLAN_PENDING_CASE)/pending \
	    --prefix floorplan_slice | grep -qx 'FLOORPLAN PASS: 1 listed, 0 not' \
	    || { echo "floorplan pending case: the listed miss did not pass"; exit 1; }
	@! $(PYTHON) scripts/pending_misses.py $(FLOORPLAN_PENDING_CASE)/check.log --pending /dev/null --prefix floorplan_slice \
	    > /dev/null || { echo "floorplan pending case NOT CAUGHT: the unlisted miss passed"; exit 1; }
	@! $(PYTHON) scripts/pending_misses.py $(FLOORPLAN_PENDING_CASE)/cut.log --pending $(FLOORPLAN_PENDING_CASE)/pending \
	    --prefix floorplan_slice > /dev/null || { echo "floorplan pending case NOT CAUGHT: the cut log passed"; exit 1; }
	@echo "floorplan pending case caught: the unlisted miss and the cut log fail, the listed miss stays open"

# TIMING AND ABSTRACT VIEWS
# The views come from the final database with extracted parasitics. Each corner is written in a session of
# its own, from an SDC without drivers, because a session with several corners gives the fast view the slow
# clock-to-output.
SLICE_VIEWS := $(SLICE_DIR)/views
VIEW_CORNERS := SS TT FF

views-slice: $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/tdi_slice_$(corner).lib) $(SLICE_VIEWS)/tdi_slice.lef

$(SLICE_VIEWS)/tdi_slice_views.sdc: $(SLICE_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(SLICE_VIEWS)/tdi_slice_%.lib: $(SLICE_DIR)/final.def $(SLICE_VIEWS)/tdi_slice_views.sdc flow/scripts/write_views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(SLICE_VIEWS) ODB_FILE=$(SLICE_DIR)/final.odb SDC_FILE=$(SLICE_VIEWS)/tdi_slice_views.sdc \
		SPEF_FILE=$(SLICE_DIR)/routed_timing_$*.spef \
		$(call layout_script,flow/scripts/write_views.tcl,$(SLICE_VIEWS)/views_$*.log)

# The closed abstract covers the pins on M4 to M6, where the top then finds no access. Those layers open
# 0.6 um at the north and south edges, and the slice's own shapes there stand as they are.
$(SLICE_VIEWS)/tdi_slice.lef: $(SLICE_VIEWS)/tdi_slice_SS.lib flow/scripts/abstract_edges.py
	$(PYTHON) flow/scripts/abstract_edges.py $(SLICE_VIEWS)/tdi_slice_closed.lef $(SLICE_VIEWS)/tdi_slice_shapes.lef $@ \
		--layers M4 M5 M6 --band 0.6 --def $(SLICE_DIR)/final.def --tech-lef $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		--cut-layers V4 V5

# REGISTER FILE CLOCK LEAD
# On the final database with the extracted parasitics of each corner (at least 40 ps at FF wanted).
lead-slice: $(SLICE_DIR)/clock_lead_FF.txt $(SLICE_DIR)/clock_lead_SS.txt
	cat $^

$(SLICE_DIR)/clock_lead_%.txt: $(SLICE_VIEWS)/tdi_slice_%.lib flow/tdi_slice/clock_lead.tcl
	LEAD_CORNER=$* ODB_FILE=$(SLICE_DIR)/final.odb SDC_FILE=$(SLICE_SDC) SPEF_FILE=$(SLICE_DIR)/routed_timing_$*.spef \
		REPORT_FILE=$@ $(call layout_script,flow/tdi_slice/clock_lead.tcl,$(SLICE_DIR)/clock_lead_$*.log)

clean-slice:
	rm -rf $(SLICE_DIR)

