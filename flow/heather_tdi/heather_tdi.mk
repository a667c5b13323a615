TOP_DIR := $(BUILD)/heather_tdi/$(VARIANT)
TOP_RESULTS := $(TOP_DIR)/orfs/results/asap7/heather_tdi/base
TOP_CONFIG := flow/heather_tdi/config.mk
# The slice enters as its views, abstract and GDS, by default from its own build. TOP_SLICE names another
# folder of the same layout (views/ and final.gds), so that the top can be laid out against a copy of a slice
# while the slice is built again.
TOP_SLICE ?= $(BUILD)/tdi_slice
TOP_VIEWS := $(TOP_SLICE)/views
TOP_SLICE_GDS := $(TOP_SLICE)/final.gds

# Every estimate of wires, in the flow's stages and in the reports below, is made the same way.
TOP_ESTIMATES := $(CURDIR)/tools/layer_parasitics.tcl
TOP_SLICE_CLOCK := $(TOP_DIR)/slice_clock_SS.txt $(TOP_DIR)/slice_clock_FF.txt
TOP_CLOCK_VIEWS := $(TOP_DIR)/slice_clock_views
TOP_CTS_LIBS := $(TOP_CLOCK_VIEWS)/tdi_slice_SS.lib $(TOP_CLOCK_VIEWS)/tdi_slice_FF.lib
# Slices' registers against the top's in the top's own timing, in ps, at SS and FF (cts_post.tcl, eco.tcl).
# The flat run reads them 4 ps (SS) and 2 ps (FF) earlier.
SLICE_CLOCK_TARGET := 4 2
TOP_FLOW_VARS = SLICE_CLOCK_TARGET_SS=$(word 1,$(SLICE_CLOCK_TARGET)) SLICE_CLOCK_TARGET_FF=$(word 2,$(SLICE_CLOCK_TARGET)) \
	SLICE_VIEWS=$(abspath $(TOP_VIEWS)) SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) LAYER_PARASITICS_FILE=$(TOP_ESTIMATES) \
	SLICE_CLOCK_SS=$(abspath $(TOP_DIR)/slice_clock_SS.txt) SLICE_CLOCK_FF=$(abspath $(TOP_DIR)/slice_clock_FF.txt) \
	SLICE_CLOCK_VIEWS=$(abspath $(TOP_CLOCK_VIEWS))
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: top synth-top equiv-top floorplan-top place-top cts-top route-top final-top check-floorplan-top check-routed-top \
	views-top check-floorplan-case clean-top

top: synth-top equiv-top place-top cts-top route-top final-top check-floorplan-top check-routed-top
revision: top views-top

# TOP SOURCES
# The slices enter as black boxes, bound to their own Liberty view. The views are prerequisites, so that a
# clean build makes the slice first.
TOP_RTL := \
	rtl/tdi_pkg.sv \
	rtl/tdi_clock_gate.sv \
	rtl/tdi_sync.sv \
	rtl/tdi_reset_sync.sv \
	rtl/tdi_delay_line.sv \
	rtl/tdi_ram_256x64.sv \
	rtl/tdi_reset_control.sv \
	rtl/tdi_line_timing.sv \
	rtl/tdi_decoder.sv \
	rtl/tdi_calibration.sv \
	rtl/tdi_gather.sv \
	rtl/tdi_link_fifo.sv \
	rtl/tdi_status.sv \
	rtl/heather_tdi.sv \
	rtl/tdi_slice.sv
TOP_SDC := constraints/heather_tdi_func.sdc constraints/heather_tdi_shift.sdc
TOP_MACRO_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TOP_VIEWS)/tdi_slice_SS.lib
TOP_FAST_LIBS := $(TOP_VIEWS)/tdi_slice_FF.lib
SLICE_LEF ?= $(TOP_VIEWS)/tdi_slice.lef
TOP_MACRO_LEFS := $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_LEF)
TOP_FLOOR := $(TOP_CONFIG) flow/heather_tdi/floorplan.tcl flow/heather_tdi/pdn.tcl flow/heather_tdi/scan_swap.tcl
TOP_PLACE := $(TOP_CONFIG) flow/heather_tdi/scan.tcl flow/scripts/scan_stitch.tcl flow/heather_tdi/spares.tcl \
	flow/heather_tdi/spare_plan.tsv flow/scripts/spare_cells.tcl
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_MACRO_LEFS)

# SYNTHESIS
synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: $(TOP_MACRO_LIBS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/tools.mk)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	rm -rf $(TOP_DIR)/stages
	SYNTH_MACRO_LIBS='$(TOP_MACRO_LIBS)' SYNTH_MACRO_LEFS='$(TOP_MACRO_LEFS)' SYNTH_BLACKBOXES=tdi_slice \
		$(call synthesize,heather_tdi,constraints/heather_tdi_func.sdc,$(TOP_DIR),$(TOP_RTL))

# EQUIVALENCE
# The top's netlist against its RTL, with the slices and calibration RAMs compared at their pins. The top
# has two clocks, so the proof leaves glitches on clocks and resets to sign-off's crossings and structure
# checks, and an x of the RTL may take any value. The only x of the RTL are the calibration queue's reads at
# a head or tail of 3, past its three entries, which no reset or update reaches; every other finding of the
# reference must be named here (runs/equivalence.rst).
TOP_EQUIV_X_PLACES := rtl/tdi_calibration.sv:90 rtl/tdi_calibration.sv:97

equiv-top: $(TOP_DIR)/equiv.pass

$(TOP_DIR)/equiv.pass: $(TOP_DIR)/synth.v tools/equiv_findings.py
	rm -f $@
	$(call equivalence_clocks,heather_tdi,$(TOP_RTL),$(TOP_DIR),clk_core clk_link,$(abspath $(TOP_MACRO_LIBS)))
	$(PYTHON) tools/equiv_findings.py $(TOP_DIR)/equiv/findings.txt $(addprefix --allow ,$(TOP_EQUIV_X_PLACES)) \
		> $(TOP_DIR)/equiv_findings.log
	cat $(TOP_DIR)/equiv_findings.log
	touch $@

# FLOORPLAN
floorplan-top: $(TOP_DIR)/floorplan.def

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) $(TOP_CTS_LIBS) FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_FLOOR) $(TOP_MACRO_LEFS) $(TOP_CTS_LIBS) $(TOP_ESTIMATES) tools/tools.mk)

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.stamp
	rm -rf $(TOP_DIR)/orfs
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-yosys do-1_synth do-floorplan $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_DIR)/floorplan.odb
	ODB_FILE=$(TOP_DIR)/floorplan.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(TOP_DIR)/floorplan_def.log)

# PLACEMENT
place-top: $(TOP_DIR)/placed.def $(TOP_DIR)/placed_timing.rpt $(TOP_DIR)/placed.png

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.def FORCE
	$(call stamp,$(TOP_DIR)/floorplan.def $(TOP_DIR)/floorplan.stamp $(TOP_PLACE) $(TOP_ESTIMATES) tools/tools.mk)

$(TOP_DIR)/placed.def: $(TOP_DIR)/place.stamp
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-place do-3_6_place_repair_timing $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_DIR)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/placed.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_DIR)/scan_chains.txt
	cp $(TOP_RESULTS)/spare_points.tsv $(TOP_DIR)/spare_points.tsv
	ODB_FILE=$(TOP_DIR)/placed.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(TOP_DIR)/placed_def.log)

$(TOP_DIR)/placed_timing.rpt: $(TOP_DIR)/placed.def flow/heather_tdi/place_report.tcl
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,run $(TOP_FLOW_VARS) \
		RUN_SCRIPT=$(CURDIR)/flow/heather_tdi/place_report.tcl RUN_LOG_NAME_STEM=placed_timing \
		STAGE_ODB=$(abspath $(TOP_DIR)/placed.odb) STAGE_SDC=$(abspath $(TOP_DIR)/placed.sdc) REPORT_FILE=$(abspath $@)) \
		> $(TOP_DIR)/placed_timing.log 2>&1

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/heather_tdi/picture.tcl
	STAGE_DEF=$< PICTURE=$@ PICTURE_WIDTH=1200 TECH_LEF='$(word 1,$(TOP_LEFS))' SC_LEF='$(wordlist 2,4,$(TOP_LEFS))' \
		ADDITIONAL_LEFS='$(TOP_MACRO_LEFS)' QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/heather_tdi/picture.tcl > $(TOP_DIR)/placed_picture.log 2>&1

# SLICE REGISTER CLOCK
# The slices' registers' mean clock arrival behind the clock pin, from the slice's own netlist and
# parasitics, one corner a session. The clock tree is aligned to it.
TOP_CELL_LEFS = $(word 1,$(TOP_LEFS)) $(wordlist 2,4,$(TOP_LEFS)) $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef

$(TOP_DIR)/slice_clock_%.txt: $(TOP_SLICE)/final.v $(TOP_SLICE)/routed_timing_%.spef $(TOP_VIEWS)/tdi_slice_views.sdc \
		flow/heather_tdi/slice_register_clock.tcl
	@mkdir -p $(dir $@)
	SLICE_CLOCK_CORNER=$* SLICE_NETLIST=$(TOP_SLICE)/final.v SLICE_SPEF=$(TOP_SLICE)/routed_timing_$*.spef \
		SLICE_SDC=$(TOP_VIEWS)/tdi_slice_views.sdc SLICE_CLOCK_LEFS='$(TOP_CELL_LEFS)' SLICE_CLOCK_FILE=$@ PROJECT_DIR=$(CURDIR) \
		$(call layout_script,flow/heather_tdi/slice_register_clock.tcl,$(TOP_DIR)/slice_clock_$*.log)

# The clock tree stage reads copies of the slice's timing views whose max_clock_tree_path gives that mean, so
# that the tree builder balances the top's registers against it.
$(TOP_CLOCK_VIEWS)/tdi_slice_%.lib: $(TOP_VIEWS)/tdi_slice_%.lib $(TOP_DIR)/slice_clock_%.txt flow/heather_tdi/slice_clock_view.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/heather_tdi/slice_clock_view.py $< $(TOP_DIR)/slice_clock_$*.txt $@

# CLOCK TREE
# Each stage starts from the database that the stage before it saved. A stamp also holds the stamp of the
# stage before, because a DEF alone misses a change of a macro's abstract.
TOP_CTS := $(TOP_CONFIG) flow/heather_tdi/cts_pre.tcl flow/heather_tdi/cts_post.tcl flow/heather_tdi/slice_offsets.tcl \
	flow/heather_tdi/line_strobe.tcl
TOP_REPORT = ODB_FILE=$(1) SDC_FILE=constraints/heather_tdi_func.sdc REPORT_FILE=$(2) REPORT_CORNER=$(3) \
	PARASITICS=$(4) SLICE_VIEWS=$(TOP_VIEWS) PROJECT_DIR=$(CURDIR) LAYER_PARASITICS_FILE=$(TOP_ESTIMATES) \
	SLICE_CLOCK_FILE=$(TOP_DIR)/slice_clock_$(3).txt \
	$(call layout_script,flow/heather_tdi/timing_report.tcl,$(2:.rpt=.log))

cts-top: $(TOP_DIR)/cts.def $(TOP_DIR)/cts_timing_SS.rpt $(TOP_DIR)/cts_timing_FF.rpt

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.def $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) $(TOP_SLICE_CLOCK) $(TOP_CTS_LIBS) FORCE
	$(call stamp,$(TOP_DIR)/placed.def $(TOP_DIR)/place.stamp $(TOP_CTS) $(TOP_SDC) $(TOP_MACRO_LIBS) $(TOP_FAST_LIBS) \
		$(TOP_SLICE_CLOCK) $(TOP_CTS_LIBS) $(TOP_ESTIMATES) flow/heather_tdi/heather_tdi.mk tools/tools.mk)

$(TOP_DIR)/cts.def: $(TOP_DIR)/cts.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/placed.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_DIR)/placed.sdc $(TOP_RESULTS)/3_place.sdc
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-cts $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_DIR)/cts.odb
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_DIR)/cts.sdc
	ODB_FILE=$(TOP_DIR)/cts.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(TOP_DIR)/cts_def.log)

$(TOP_DIR)/cts_timing_%.rpt: $(TOP_DIR)/cts.def flow/heather_tdi/timing_report.tcl flow/heather_tdi/slice_offsets.tcl
	$(call TOP_REPORT,$(TOP_DIR)/cts.odb,$@,$*,placement)

# ROUTING
route-top: $(TOP_DIR)/routed.def $(TOP_DIR)/eco.odb $(TOP_DIR)/routed_timing_SS.rpt $(TOP_DIR)/routed_timing_FF.rpt

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.def FORCE
	$(call stamp,$(TOP_DIR)/cts.def $(TOP_DIR)/cts.stamp $(TOP_CONFIG) flow/heather_tdi/grt_pre.tcl flow/heather_tdi/grt_post.tcl \
		flow/heather_tdi/slice_offsets.tcl flow/heather_tdi/line_strobe.tcl $(TOP_SDC) $(TOP_ESTIMATES) tools/tools.mk)

$(TOP_DIR)/grt.def: $(TOP_DIR)/route.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/cts.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_DIR)/cts.sdc $(TOP_RESULTS)/4_cts.sdc
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-5_1_grt $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_DIR)/grt.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_DIR)/grt.sdc
	ODB_FILE=$(TOP_DIR)/grt.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(TOP_DIR)/grt_def.log)

$(TOP_DIR)/routed.def: $(TOP_DIR)/grt.def
	cp $(TOP_DIR)/grt.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_DIR)/grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/5_route.odb $(TOP_DIR)/routed.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_DIR)/routed.sdc
	ODB_FILE=$(TOP_DIR)/routed.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(TOP_DIR)/routed_def.log)

# ECO
# Setup and hold misses that only the extracted wires show are repaired on the routed database, and the
# router lays the touched nets again. Without a miss the routed database passes through unchanged. Hold is
# repaired to 10 ps: sign-off read hold at FF 5 ps below this stage's figure in revision A of commit
# 69ac04c (11.7 against 6.6 ps).
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 10
ECO_HOLD_SETUP_MARGIN := 30
# The four slices' registers must lie within this many ps of each other at FF on the routed tree.
SLICE_SPREAD_LIMIT := 10

# The stamp holds the settings as well, so that a new margin runs the stage again.
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/routed.def FORCE
	@{ echo "ECO $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_SETUP_MARGIN) $(SLICE_SPREAD_LIMIT) $(SLICE_CLOCK_TARGET) $(LAYOUT_DONT_USE) NUM_CORES=$(NUM_CORES)"; \
	   sha256sum $(TOP_DIR)/routed.def flow/heather_tdi/eco.tcl flow/heather_tdi/slice_offsets.tcl $(TOP_ESTIMATES) $(TOP_SLICE_CLOCK); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	rm -f $@.new
	ODB_FILE=$(TOP_DIR)/routed.odb SDC_FILE=constraints/heather_tdi_func.sdc SLICE_VIEWS=$(TOP_VIEWS) PROJECT_DIR=$(CURDIR) \
		LAYER_PARASITICS_FILE=$(TOP_ESTIMATES) SLICE_CLOCK_SS=$(TOP_DIR)/slice_clock_SS.txt SLICE_CLOCK_FF=$(TOP_DIR)/slice_clock_FF.txt \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) \
		SLICE_SPREAD_LIMIT=$(SLICE_SPREAD_LIMIT) SLICE_CLOCK_TARGET_SS=$(word 1,$(SLICE_CLOCK_TARGET)) \
		SLICE_CLOCK_TARGET_FF=$(word 2,$(SLICE_CLOCK_TARGET)) \
		ECO_DONT_USE='$(LAYOUT_DONT_USE)' ECO_ODB=$@.new ECO_DRC_REPORT=$(TOP_DIR)/eco_drc.rpt ECO_SPEF=$(TOP_DIR)/eco.spef \
		$(call layout_script,flow/heather_tdi/eco.tcl,$(TOP_DIR)/eco.log)
	grep '^eco:' $(TOP_DIR)/eco.log
	if [ -f $@.new ]; then mv $@.new $@; else cp $(TOP_DIR)/routed.odb $@; fi

$(TOP_DIR)/routed_timing_%.rpt: $(TOP_DIR)/eco.odb flow/heather_tdi/timing_report.tcl flow/heather_tdi/slice_offsets.tcl
	$(call TOP_REPORT,$(TOP_DIR)/eco.odb,$@,$*,extracted)

# FINAL LAYOUT
# The final DEF is written from the final database, which still holds the reserved M7 obstructions that the
# flow's own final DEF leaves out.
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds runs/heather_tdi_$(VARIANT)_routed.png

$(TOP_DIR)/final.def: $(TOP_DIR)/eco.odb
	cp $(TOP_DIR)/eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_DIR)/routed.sdc $(TOP_RESULTS)/5_route.sdc
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-finish $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/6_final.odb $(TOP_DIR)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_DIR)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_DIR)/final.sdc
	ODB_FILE=$(TOP_DIR)/final.odb DEF_FILE=$@ \
		$(call layout_script,flow/scripts/save_def.tcl,$(TOP_DIR)/final_def.log)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def
	$(call layout_flow,$(TOP_CONFIG),$(TOP_DIR)/orfs,$(TOP_DIR)/synth.v,do-gds $(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/6_final.gds $@

runs/heather_tdi_$(VARIANT)_routed.png: $(TOP_DIR)/routed.def flow/heather_tdi/picture.tcl
	STAGE_DEF=$< PICTURE=$@ PICTURE_WIDTH=1000 TECH_LEF='$(word 1,$(TOP_LEFS))' SC_LEF='$(wordlist 2,4,$(TOP_LEFS))' \
		ADDITIONAL_LEFS='$(TOP_MACRO_LEFS)' QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/heather_tdi/picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1

# FLOORPLAN CHECK
# Revision B is also held to revision A's south, east and west pins.
TOP_REFERENCE := $(if $(filter b,$(VARIANT)),$(BUILD)/heather_tdi/a/placed.def)

check-floorplan-top: $(TOP_DIR)/placed.def
	CHECK_DEF=$< CHECK_REFERENCE_DEF=$(TOP_REFERENCE) CHECK_LEFS='$(TOP_LEFS)' \
		CHECK_TARGETS=flow/heather_tdi/floorplan_targets.tcl CHECK_CONFIG=$(TOP_CONFIG) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP_DIR)/check_floorplan.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(TOP_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL|NOTE)' $(TOP_DIR)/check_floorplan.log

# The routed layout is held to the same targets, the reserved M7 tracks above all.
check-routed-top: $(TOP_DIR)/routed.def
	CHECK_DEF=$< CHECK_REFERENCE_DEF=$(TOP_REFERENCE) CHECK_LEFS='$(TOP_LEFS)' \
		CHECK_TARGETS=flow/heather_tdi/floorplan_targets.tcl CHECK_CONFIG=$(TOP_CONFIG) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP_DIR)/check_routed.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(TOP_DIR)/check_routed.log; exit 1; }
	grep -E '^(PASS|FAIL|NOTE)' $(TOP_DIR)/check_routed.log

# The kept bad layout must fail the check, with all sixteen of its faults found. Its reference, as revision
# A, is narrower and has fewer rows, and its outline, utilization and pins miss their targets.
CASE_DIR := tests/cases/check_floorplan_bad
CASE_FAULTS := settings:MAX_ROUTING_LAYER settings:CHANNEL_LIMIT outline:width outline:ratio outline:revision_width \
	outline:revision_height utilization:target macro:u_ram1 keepouts channels:width channels:blockage channels:band \
	pins pins:revisions reserved:obstructions reserved:wires
check-floorplan-case:
	@mkdir -p $(BUILD)/check_floorplan_case
	CHECK_DEF=$(CASE_DIR)/layout.def CHECK_REFERENCE_DEF=$(CASE_DIR)/reference.def CHECK_TARGETS=$(CASE_DIR)/targets.tcl \
		CHECK_CONFIG=$(CASE_DIR)/config.mk \
		CHECK_LEFS='$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/fakeram_256x64.lef' \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case/check.log 2>&1; \
		test $$? -eq 1
	@for fault in $(CASE_FAULTS); do grep -q "^FAIL $$fault:" $(BUILD)/check_floorplan_case/check.log \
	    || { echo "floorplan case NOT CAUGHT: no FAIL $$fault"; exit 1; }; done
	@test $$(grep -c '^FAIL' $(BUILD)/check_floorplan_case/check.log) -eq $(words $(CASE_FAULTS)) \
	    || { echo "floorplan case: unexpected FAIL lines"; grep '^FAIL' $(BUILD)/check_floorplan_case/check.log; exit 1; }
	@echo "floorplan case caught: $(words $(CASE_FAULTS)) faults"

clean-top:
	rm -rf $(TOP_DIR)

# HAND-OFF VIEWS
# Liberty and SPEF at each corner come from the final database, each corner in a session of its own and
# from constraints without drivers, because a session with several corners gives the fast view the slow
# clock-to-output. The SDC of both modes is written out resolved, as sign-off reads it.
TOP_HANDOFF := $(TOP_DIR)/views
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEW_MODES := func shift
TOP_VIEW_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF)/heather_tdi_$(corner).lib $(TOP_HANDOFF)/heather_tdi_$(corner).spef) \
	$(foreach mode,$(TOP_VIEW_MODES),$(TOP_HANDOFF)/heather_tdi_$(mode).sdc) \
	$(TOP_HANDOFF)/heather_tdi.lef $(TOP_HANDOFF)/heather_tdi.v $(TOP_HANDOFF)/heather_tdi.gds $(TOP_HANDOFF)/heather_tdi_pins.txt

views-top: $(TOP_VIEW_FILES)

$(TOP_HANDOFF)/heather_tdi_%_views.sdc: constraints/heather_tdi_%.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(TOP_HANDOFF)/heather_tdi_%.lib $(TOP_HANDOFF)/heather_tdi_%.spef: $(TOP_DIR)/final.def $(TOP_HANDOFF)/heather_tdi_func_views.sdc \
		$(TOP_VIEWS)/tdi_slice_%.lib flow/heather_tdi/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(TOP_HANDOFF) ODB_FILE=$(TOP_DIR)/final.odb SDC_FILE=$(TOP_HANDOFF)/heather_tdi_func_views.sdc \
		SLICE_VIEWS=$(TOP_VIEWS) PROJECT_DIR=$(CURDIR) SIGNOFF_MODE=1 \
		$(call layout_script,flow/heather_tdi/views.tcl,$(TOP_HANDOFF)/views_$*.log)

$(foreach mode,$(TOP_VIEW_MODES),$(TOP_HANDOFF)/heather_tdi_$(mode).sdc): $(TOP_HANDOFF)/heather_tdi_%.sdc: \
		$(TOP_HANDOFF)/heather_tdi_SS.spef $(TOP_HANDOFF)/heather_tdi_%_views.sdc flow/heather_tdi/views_sdc.tcl
	ODB_FILE=$(TOP_DIR)/final.odb SDC_FILE=$(TOP_HANDOFF)/heather_tdi_$*_views.sdc SPEF_FILE=$(TOP_HANDOFF)/heather_tdi_SS.spef \
		VIEW_SDC=$@ VIEW_LIBS='$(TOP_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TOP_VIEWS)/tdi_slice_SS.lib' \
		PROJECT_DIR=$(CURDIR) SIGNOFF_MODE=1 \
		$(call layout_script,flow/heather_tdi/views_sdc.tcl,$(TOP_HANDOFF)/views_$*_sdc.log)

# The abstract closes every used layer but M7, whose block wires it gives as they are, so that the chip
# keeps the reserved tracks over the block.
$(TOP_HANDOFF)/heather_tdi.lef: $(TOP_HANDOFF)/heather_tdi_SS.lib flow/heather_tdi/abstract_layers.py
	$(PYTHON) flow/heather_tdi/abstract_layers.py $(TOP_HANDOFF)/heather_tdi_closed.lef \
		$(TOP_HANDOFF)/heather_tdi_shapes.lef $@ --exact M7

$(TOP_HANDOFF)/heather_tdi_pins.txt: $(TOP_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_order.py $< $@

$(TOP_HANDOFF)/heather_tdi.v: $(TOP_DIR)/final.def
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final.v $@

$(TOP_HANDOFF)/heather_tdi.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
