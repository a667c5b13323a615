# FOLDERS AND LISTS
ECO_DIR           ?= $(BUILD)/eco
ECO_SRC           ?= $(ECO_DIR)/src
ECO_SLICE_DIR     ?= $(ECO_DIR)/tdi_slice
ECO_TOPS_DIR      ?= $(ECO_DIR)/heather_tdi
ECO_CHECK_DIR     ?= $(BUILD)/checks_eco
ECO_CASE_DIR      ?= $(BUILD)/cases_eco
ECO_HANDOFF_DIR   ?= $(BUILD)/handoff_eco
ECO_SLICE_RUN     ?= $(BUILD)/signoff/tdi_slice_eco
ECO_TOP_RUN       ?= $(BUILD)/signoff/heather_tdi_eco-$(VARIANT)
RELEASE_SLICE_DIR ?= $(BUILD)/tdi_slice
RELEASE_TOP_DIR   ?= $(BUILD)/heather_tdi
# The spare cells that the ECO uses, each with its new function and the inputs that it connects
ECO_SPARE_LIST    ?= $(ECO_SLICE_DIR)/eco_spares.tsv
# The clip registers by their function in that list, in the order of the merge's stages
CLIP_FUNCTIONS    := u_merge.weight_clip u_merge.blend_clip u_merge.linear_clip u_compander.select_clip

.PHONY: checks-eco compare-views-eco check-abstracts-eco check-spares-eco check-spares-eco-slice check-spares-eco-top \
	check-xcheck-eco-rtl check-flat-eco check-clip-scan-eco chains-eco handoff-eco \
	check-compare-views-case check-abstracts-eco-case check-spares-eco-case check-flat-eco-case \
	check-clip-scan-eco-case check-chains-eco-case check-cases-eco check-gds-xor-eco check-gds-xor-eco-case

check-cases-eco: check-compare-views-case check-abstracts-eco-case check-spares-eco-case check-flat-eco-case \
	check-clip-scan-eco-case check-chains-eco-case check-gds-xor-eco-case

# SLICE VIEWS AGAINST RELEASE 2.0
# Every arc at SS, TT and FF within 2 ps, the clock insertion arcs included. The ECO adds no pin and no arc,
# so a new arc or pin fails like a missing one.
VIEWS_ECO_LOG = $(ECO_CHECK_DIR)/compare_views.log
VIEWS_TOLERANCE_PS ?= 2

# The weakest driver of a slice input at the top is INVxp33, about 19.3 ps a fF at SS, so a pin may gain
# 0.10 fF of coupling from new wires nearby before the top's side of its path moves by 2 ps. A table whose
# end points moved by up to 5%, or whose inner points the view writer chose anew, is read at the old points.
VIEWS_CAP_TOLERANCE_FF ?= 0.10
VIEWS_INDEX_TOLERANCE_PCT ?= 5

compare-views-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	@$(PYTHON) scripts/compare_views.py $(RELEASE_SLICE_DIR)/views $(ECO_SLICE_DIR)/views --corners $(VIEW_CORNERS) \
	    --tolerance $(VIEWS_TOLERANCE_PS) --cap-tolerance $(VIEWS_CAP_TOLERANCE_FF) \
	    --index-tolerance $(VIEWS_INDEX_TOLERANCE_PCT) --resampled > $(VIEWS_ECO_LOG) 2>&1; \
	    echo "exit $$?" >> $(VIEWS_ECO_LOG)
	@grep -vE '^(exit|VIEWS (PASS|FAIL))' $(VIEWS_ECO_LOG) | head -150
	$(call verdict,VIEWS,$(VIEWS_ECO_LOG))

# A small hand-written view pair passes: values moved by less than 2 ps and the templates renumbered. Each
# copy below carries one fault and must fail for it.
VIEWS_CASE := tests/cases/compare_views
VIEWS_CASE_DIR = $(ECO_CASE_DIR)/compare_views
VIEWS_CASE_HOLD      := -e 's/"175.37,/"177.97,/'
VIEWS_CASE_INSERTION := -e 's/291.82/294.42/'
VIEWS_CASE_NEW_ARC   := -e '/pin("cal_rsp_data\[27\]")/a\      timing() { related_pin : "clk_core" ; timing_type : hold_rising ; rise_constraint(scalar) { values("4.81") ; } }'
VIEWS_CASE_SWAPPED   := -e 's/"cal_rsp_data\[26\]"/"swap"/; s/"cal_rsp_data\[27\]"/"cal_rsp_data[26]"/; s/"swap"/"cal_rsp_data[27]"/'
VIEWS_CASE_ADDED_PIN := -e '/pin("cal_rsp_data\[27\]")/i\    pin("cal_rsp_data[28]") { direction : input ; capacitance : 0.0482 ; }'
VIEWS_CASE_LOST_PIN  := -e '/pin("cal_rsp_data\[27\]")/,/^    }/d'
VIEWS_CASE_LOST_ARC  := -e '/pin("cfg_valid")/,/pin("hdr_valid")/s/setup_rising/setup_falling/'
VIEWS_CASE_INDEX     := -e 's/index_1("0,80,242.077")/index_1("0,120,242.077")/'
VIEWS_CASE_DIRECTION := -e '/pin("cfg_valid")/,/direction/s/input/output/'
VIEWS_CASE_LOAD      := -e 's/capacitance : 1.7750;/capacitance : 1.8550;/'
VIEWS_CASE_TRUNCATED := -n -e '1,120p'

# $(call views_case,NAME,SED_ARGUMENTS[,CORNERS])
define views_case
	@rm -rf $(VIEWS_CASE_DIR)/$(1) && mkdir -p $(VIEWS_CASE_DIR)/$(1)
	@sed $(2) $(VIEWS_CASE)/eco/tdi_slice_SS.lib > $(VIEWS_CASE_DIR)/$(1)/tdi_slice_SS.lib
	@$(PYTHON) scripts/compare_views.py $(VIEWS_CASE)/release $(VIEWS_CASE_DIR)/$(1) --corners $(or $(3),SS) \
	    > $(VIEWS_CASE_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(VIEWS_CASE_DIR)/$(1).log
endef

check-compare-views-case:
	$(call views_case,good,-e '')
	$(call verdict,VIEWS,$(VIEWS_CASE_DIR)/good.log)
	$(call views_case,hold,$(VIEWS_CASE_HOLD))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/hold.log,^FAIL SS value: cfg_valid hold_rising from clk_core rise_constraint \(1.1\): 175.37 -> 177.97)
	$(call views_case,insertion,$(VIEWS_CASE_INSERTION))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/insertion.log,^FAIL SS value: clk_core max_clock_tree_path .*\(insertion\))
	$(call views_case,new_arc,$(VIEWS_CASE_NEW_ARC))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/new_arc.log,^VIEWS FAIL: 1 fault in SS \(1 new arc\))
	@grep -qE '^FAIL SS new arc: cal_rsp_data\[27\] hold_rising from clk_core \(rise_constraint\)$$' $(VIEWS_CASE_DIR)/new_arc.log \
	    || { echo "VIEWS case NOT CAUGHT: the new arc of cal_rsp_data[27] is not named"; exit 1; }
	$(call views_case,swapped,$(VIEWS_CASE_SWAPPED))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/swapped.log,^FAIL SS new arc: cal_rsp_data\[27\] hold_rising from clk_core)
	$(call views_case,added_pin,$(VIEWS_CASE_ADDED_PIN))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/added_pin.log,^FAIL SS added pin: cal_rsp_data\[28\] is not in)
	$(call views_case,lost_pin,$(VIEWS_CASE_LOST_PIN))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/lost_pin.log,^FAIL SS missing pin: cal_rsp_data\[27\] is not in)
	$(call views_case,lost_arc,$(VIEWS_CASE_LOST_ARC))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/lost_arc.log,^FAIL SS missing arc: cfg_valid setup_rising from clk_core$$)
	$(call views_case,index,$(VIEWS_CASE_INDEX))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/index.log,^FAIL SS index: hdr_valid rising_edge from clk_core)
	$(call views_case,direction,$(VIEWS_CASE_DIRECTION))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/direction.log,^FAIL SS direction: pin cfg_valid is input in the old view. output in the new)
	$(call views_case,load,$(VIEWS_CASE_LOAD))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/load.log,^FAIL SS pin load: pin cfg_valid capacitance 1.7750 -> 1.8550 fF)
	$(call views_case,missing_corner,-e '',SS TT)
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/missing_corner.log,^FAIL TT unreadable: cannot read .*tdi_slice_TT.lib)
	$(call views_case,truncated,$(VIEWS_CASE_TRUNCATED))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/truncated.log,^FAIL SS unreadable: .* the file ends inside group)

# ABSTRACTS AND PIN ORDER AGAINST RELEASE 2.0
# The slice's abstract and each revision's top abstract, and their pin order files, must equal release 2.0's.
# Comment lines are left out, because the abstract writer stamps its own version there.
ABSTRACT_ECO_DIR = $(ECO_CHECK_DIR)/abstracts
ABSTRACT_ECO_PAIRS = $(foreach file,tdi_slice.lef tdi_slice_pins.txt,$(RELEASE_SLICE_DIR)/views/$(file):$(ECO_SLICE_DIR)/views/$(file)) \
	$(foreach revision,$(REVISIONS),$(foreach file,heather_tdi.lef heather_tdi_pins.txt,\
		$(RELEASE_TOP_DIR)/$(revision)/views/$(file):$(ECO_TOPS_DIR)/$(revision)/views/$(file)))

# $(call same_view,CHECK,LOG,RELEASE_FILE,ECO_FILE)
define same_view
	@( for file in $(3) $(4); do test -f $$file || { echo "$(1) FAIL: $$file is missing"; exit 1; }; done; \
	   grep -v '^#' $(3) > $(2).release; grep -v '^#' $(4) > $(2).eco; \
	   if cmp -s $(2).release $(2).eco; then \
	       echo "$(1) PASS: $(4) equals $(3) ($$(wc -l < $(2).eco) lines)"; \
	   else \
	       echo "$(1) FAIL: $(4) differs from $(3)"; diff $(2).release $(2).eco | head -20; exit 1; \
	   fi ) > $(2) 2>&1; echo "exit $$?" >> $(2); rm -f $(2).release $(2).eco
endef

# $(call same_views,CHECK,DIR,RELEASE:ECO pairs): one log a pair, named after the ECO file's path
define same_views
	$(foreach pair,$(3),$(call same_view,$(1),$(2)/$(subst /,_,$(lastword $(subst :, ,$(pair)))).log,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))$(newline))
	@for log in $(2)/*.log; do grep -qx 'exit 0' $$log || grep -v '^exit' $$log; done; true
	$(call verdict,$(1),$(2)/*.log)
endef

check-abstracts-eco:
	@rm -rf $(ABSTRACT_ECO_DIR) && mkdir -p $(ABSTRACT_ECO_DIR)
	$(call same_views,ABSTRACT_ECO,$(ABSTRACT_ECO_DIR),$(ABSTRACT_ECO_PAIRS))

# A new stamp line alone passes. The ECO copy has one more shape in the north edge band, as a new branch
# that strayed into the band would add.
ABSTRACT_CASE := tests/cases/abstract_eco
ABSTRACT_CASE_DIR = $(ECO_CASE_DIR)/abstracts

check-abstracts-eco-case:
	@rm -rf $(ABSTRACT_CASE_DIR) && mkdir -p $(ABSTRACT_CASE_DIR)
	@sed '1i # stamp of another writer version' $(ABSTRACT_CASE)/release.lef > $(ABSTRACT_CASE_DIR)/restamped.lef
	$(call same_view,ABSTRACT_ECO,$(ABSTRACT_CASE_DIR)/restamped.log,$(ABSTRACT_CASE)/release.lef,$(ABSTRACT_CASE_DIR)/restamped.lef)
	$(call verdict,ABSTRACT_ECO,$(ABSTRACT_CASE_DIR)/restamped.log)
	$(call same_view,ABSTRACT_ECO,$(ABSTRACT_CASE_DIR)/pin_via.log,$(ABSTRACT_CASE)/release.lef,$(ABSTRACT_CASE)/eco_pin_via.lef)
	@cat $(ABSTRACT_CASE_DIR)/pin_via.log
	$(call caught,ABSTRACT_ECO,$(ABSTRACT_CASE_DIR)/pin_via.log,^> +RECT +119.424 147.36 119.448 147.576 ;)

# MASKS AGAINST RELEASE 2.0
# Both slice GDS files, flattened, by XOR of every layer and datatype, with each one's changed area and polygon
# count, named from the kit's layer files. Only M1 to M4 and V1 to V3 may differ. Both revisions run this
# check side by side, so the log and table are written under another name and moved into place.
GDS_XOR_DIR     = $(ECO_CHECK_DIR)/gds_xor
GDS_XOR_NAMES  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# $(call gds_xor,LOG,OLD_GDS,NEW_GDS[,OPTIONS])
define gds_xor
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/gds_xor.py $(2) $(3) --layers $(GDS_XOR_NAMES) --jobs $(CHECK_THREADS) \
	    $(4) > $(1).$$$$ 2>&1; echo "exit $$?" >> $(1).$$$$; mv $(1).$$$$ $(1)
endef

check-gds-xor-eco:
	$(call gds_xor,$(GDS_XOR_DIR)/xor.log,$(RELEASE_SLICE_DIR)/final.gds,$(ECO_SLICE_DIR)/final.gds,\
		--table $(GDS_XOR_DIR)/xor_by_layer.tsv)
	@grep -vE '^(exit|GDSXOR (PASS|FAIL))' $(GDS_XOR_DIR)/xor.log || true
	$(call verdict,GDSXOR,$(GDS_XOR_DIR)/xor.log)

# A copy of the ECO's GDS with one M5 shape moved must fail on M5 alone, and a missing file must fail.
GDS_XOR_CASE_DIR = $(ECO_CASE_DIR)/gds_xor

check-gds-xor-eco-case:
	@rm -rf $(GDS_XOR_CASE_DIR) && mkdir -p $(GDS_XOR_CASE_DIR)
	$(PYTHON) tests/cases/gds_xor/move_shape.py $(ECO_SLICE_DIR)/final.gds $(GDS_XOR_CASE_DIR)/m5_moved.gds --layer 50/0
	$(call gds_xor,$(GDS_XOR_CASE_DIR)/m5_moved.log,$(RELEASE_SLICE_DIR)/final.gds,$(GDS_XOR_CASE_DIR)/m5_moved.gds)
	@grep '^FAIL' $(GDS_XOR_CASE_DIR)/m5_moved.log || true
	@if grep '^FAIL' $(GDS_XOR_CASE_DIR)/m5_moved.log | grep -qv '^FAIL M5 drawing '; then \
	    echo "GDSXOR case NOT CAUGHT alone: failures beyond M5"; exit 1; fi
	$(call caught,GDSXOR,$(GDS_XOR_CASE_DIR)/m5_moved.log,^FAIL M5 drawing \(50/0\): [1-9])
	@rm -f $(GDS_XOR_CASE_DIR)/m5_moved.gds
	$(call gds_xor,$(GDS_XOR_CASE_DIR)/missing.log,$(RELEASE_SLICE_DIR)/final.gds,$(GDS_XOR_CASE_DIR)/missing.gds)
	$(call caught,GDSXOR,$(GDS_XOR_CASE_DIR)/missing.log,^GDSXOR FAIL: cannot read .*missing.gds)

# SPARE CELLS OF THE ECO BUILD
# Release 2.0's check of the final DEF against the plan and the designed points, with the ECO's list of used
# spares. A used spare's listed inputs must be off its tie net and its output must drive the listed net;
# every other input, and every spare that the list does not name, keeps release 2.0's rules. The tops are
# release 2.0's and use no spare, so their list is empty. Each level's map gains a function column, and
# spare_groups.tsv beside it gives the cells left in each group.
SPARE_ECO_DIR = $(ECO_CHECK_DIR)/spares
ECO_TOP_DEF ?= $(ECO_TOPS_DIR)/$(VARIANT)/final.def

check-spares-eco: check-spares-eco-slice check-spares-eco-top

check-spares-eco-slice:
	$(call spare_check,$(SPARE_ECO_DIR)/tdi_slice.log,$(ECO_SLICE_DIR)/final.def,$(SPARE_SLICE_LEFS),$(SPARE_SLICE_PLAN),\
		$(RELEASE_SLICE_DIR)/spare_points.tsv,$(SPARE_ECO_DIR)/tdi_slice_map.tsv,tdi_slice,\
		--edge-band $(SPARE_EDGE_BAND) --eco-list $(ECO_SPARE_LIST) --groups $(SPARE_ECO_DIR)/tdi_slice_groups.tsv)
	$(call verdict,SPARES,$(SPARE_ECO_DIR)/tdi_slice.log)

check-spares-eco-top:
	@mkdir -p $(SPARE_ECO_DIR)
	@{ echo "# Generated by make check-spares-eco-top (eco/checks.mk); the ECO uses no spare cell of the top"; \
	   printf 'instance\tcell\tfunction\tinputs\toutput\n'; } > $(SPARE_ECO_DIR)/heather_tdi-$(VARIANT)_list.tsv
	$(call spare_check,$(SPARE_ECO_DIR)/heather_tdi-$(VARIANT).log,$(ECO_TOP_DEF),$(SPARE_TOP_LEFS),$(SPARE_TOP_PLAN),\
		$(RELEASE_TOP_DIR)/$(VARIANT)/spare_points.tsv,$(SPARE_ECO_DIR)/heather_tdi-$(VARIANT)_map.tsv,heather_tdi-$(VARIANT),\
		--eco-list $(SPARE_ECO_DIR)/heather_tdi-$(VARIANT)_list.tsv --groups $(SPARE_ECO_DIR)/heather_tdi-$(VARIANT)_groups.tsv)
	$(call verdict,SPARES,$(SPARE_ECO_DIR)/heather_tdi-$(VARIANT).log)

# Copies of the ECO's DEF and list. A named input of a used spare goes back onto its tie net, or the list
# loses a used spare that drives a load. Each copy must fail for its subject alone, so the ECO's own pair
# must pass (check-spares-eco-slice) for the cases to count.
SPARE_ECO_CASE_DIR = $(ECO_CASE_DIR)/spares

# $(call spare_eco_case,CASE,DEF,PATTERN): DEF is the copy to check, or the ECO's own where the list alone changes
define spare_eco_case
	$(PYTHON) tests/cases/spares/make_case.py --def $(ECO_SLICE_DIR)/final.def --plan $(SPARE_SLICE_PLAN) --case $(1) \
		--eco-list $(ECO_SPARE_LIST) --out-list $(SPARE_ECO_CASE_DIR)/$(1)_list.tsv \
		$(if $(filter $(SPARE_ECO_CASE_DIR)/%,$(2)),--out $(2)) > $(SPARE_ECO_CASE_DIR)/$(1)_damage.txt
	@cat $(SPARE_ECO_CASE_DIR)/$(1)_damage.txt
	$(call spare_check,$(SPARE_ECO_CASE_DIR)/$(1).log,$(2),$(SPARE_SLICE_LEFS),$(SPARE_SLICE_PLAN),\
		$(RELEASE_SLICE_DIR)/spare_points.tsv,$(SPARE_ECO_CASE_DIR)/$(1)_map.tsv,tdi_slice,\
		--edge-band $(SPARE_EDGE_BAND) --eco-list $(SPARE_ECO_CASE_DIR)/$(1)_list.tsv)
	@subject=$$(sed -n 's/^damaged: //p' $(SPARE_ECO_CASE_DIR)/$(1)_damage.txt); \
	    others=$$(grep '^FAIL ' $(SPARE_ECO_CASE_DIR)/$(1).log | grep -vF "FAIL $$subject:"); \
	    if [ -z "$$subject" ] || [ -n "$$others" ]; then \
	        echo "SPARES case $(1) NOT CAUGHT alone: failures beyond $$subject"; exit 1; fi
	$(call caught,SPARES,$(SPARE_ECO_CASE_DIR)/$(1).log,$(strip $(3)))
	@rm -f $(SPARE_ECO_CASE_DIR)/$(1).def
endef

check-spares-eco-case:
	@rm -rf $(SPARE_ECO_CASE_DIR) && mkdir -p $(SPARE_ECO_CASE_DIR)
	$(call spare_eco_case,named_input_tied,$(SPARE_ECO_CASE_DIR)/named_input_tied.def,\
		^FAIL spare_[a-z0-9]+_[a-z0-9]+: named input [A-Z0-9]+ is still on its tie net)
	$(call spare_eco_case,unlisted_load,$(ECO_SLICE_DIR)/final.def,\
		^FAIL spare_[a-z0-9]+_[a-z0-9]+: output [A-Z]+ has a load on net .*. but the ECO list does not name this spare)

# OWN CHECKS ON THE ECO BUILD
# The rules of flow/checks.mk run on the ECO's files, one make each, with their logs under the ECO's own
# check folder. The tops keep release 2.0's netlist, placement and wires, so the scan, four-state and flat
# runs read the top's netlist (and its parasitics) from release 2.0 with the ECO slice's. The drop analysis
# reads the ECO slice with the power of the ECO's sign-off runs.
ECO_NETLISTS = $(RELEASE_TOP_DIR)/$(VARIANT)/final.v $(ECO_SLICE_DIR)/final.v
ECO_CHECK_VARIABLES = CHECK_DIR=$(ECO_CHECK_DIR) VARIANT=$(VARIANT) \
	XCHECK_STAGE=final XCHECK_GATES='$(ECO_NETLISTS)' SCAN_NETLISTS='$(ECO_NETLISTS)' \
	IR_TOP_DEF=$(RELEASE_TOP_DIR)/$(VARIANT)/final.def IR_SLICE_DEF=$(ECO_SLICE_DIR)/final.def \
	IR_SLICE_LEF=$(ECO_SLICE_DIR)/views/tdi_slice.lef IR_SLICE_RUN=$(ECO_SLICE_RUN) IR_TOP_RUN=$(ECO_TOP_RUN) \
	ABSTRACT_LEFS='$(foreach revision,$(REVISIONS),$(ECO_TOPS_DIR)/$(revision)/views/heather_tdi.lef)' \
	MACRO_POWER_TABLES='$(ECO_SLICE_RUN)/power/instances.tsv $(ECO_TOP_RUN)/power/instances.tsv'
ECO_CHECKS := check-xcheck check-scan check-ir check-abstract check-macro-power
ECO_OWN_CHECKS := check-xcheck-eco-rtl chains-eco check-clip-scan-eco check-flat-eco check-spares-eco check-gds-xor-eco

# The four-state, scan and clip benches and the macro models are read from the checkout, so the ECO's copy of
# the sources must leave them as they are.
ECO_CHECK_BENCHES := tb/tdi_xcheck_tb.sv tb/tdi_scan_shift_tb.sv tb/tdi_clip_scan_tb.sv \
	tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v

checks-eco: eco-src
	@failed=0; \
	for file in $(ECO_CHECK_BENCHES); do if [ -f $(ECO_SRC)/$$file ] && ! cmp -s $$file $(ECO_SRC)/$$file; then \
	    echo "CHECKS_ECO FAIL: the ECO changes $$file, which the checks read from the checkout"; failed=1; fi; done; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) $$check || { echo "CHECKS_ECO FAIL: $$check"; failed=1; }; \
	done; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "CHECKS_ECO FAIL: $$check"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECKS_ECO PASS: revision $(VARIANT)"; \
	else echo "CHECKS_ECO FAIL: revision $(VARIANT)"; exit 1; fi

# FOUR-STATE RESET OF THE PATCHED RTL
# check-xcheck runs release 2.0's RTL beside the netlists, so the patched RTL runs here with the same bench,
# scenarios and seeds.
XCHECK_ECO_DIR = $(ECO_CHECK_DIR)/xcheck_rtl/$(VARIANT)
# The cell models of the ECO's simulations, from the rule of eco/source.mk
ECO_CHECK_CELLS = $(ECO_CHECK_DIR)/asap7_cells.v

check-xcheck-eco-rtl: eco-src $(ECO_CHECK_CELLS)
	$(call require,simulate,XCHECK)
	@rm -rf $(XCHECK_ECO_DIR) && mkdir -p $(XCHECK_ECO_DIR)
	$(PYTHON) scripts/sim_files.py rtl $(XCHECK_ECO_DIR)/rtl.f --cells $(ECO_CHECK_CELLS) --rtl-dir $(ECO_SRC)/rtl \
		tb/tdi_xcheck_tb.sv
	@for scenario in $(XCHECK_SCENARIOS); do for seed in $(CHECK_SEEDS); do \
	    log=$(XCHECK_ECO_DIR)/rtl-$$scenario-$$seed.log; \
	    timeout $(CHECK_TIMEOUT) $(call simulate,$(XCHECK_ECO_DIR)/rtl.f,tdi_xcheck_tb,$$seed,$$log,+scenario=$$scenario +design=eco_rtl); \
	    echo "exit $$?" >> $$log; \
	done; done
	$(call verdict,XCHECK,$(XCHECK_ECO_DIR)/*.log)

# FLAT TIMING WITH THE NEW PATHS
# check-flat's runs with one more file after each mode's constraints. The script reads it as constraints,
# once the design is linked and annotated, and it reports by instance name every path into and out of the
# clip registers of each slice, with the worst setup and hold slack and the register at the other end. In
# functional mode every one of these must have a path. In shift mode scan_mode holds the clip's entry at 0,
# so the paths into the first register end at a constant.
ECO_FLAT_DIR = $(ECO_CHECK_DIR)/flat/$(VARIANT)
FLAT_NEW_PATHS = $(ECO_CHECK_DIR)/new_paths.tcl

$(FLAT_NEW_PATHS): $(ECO_SPARE_LIST) eco/checks.mk
	@mkdir -p $(dir $@)
	@registers=$$(awk -F '\t' 'NR > 2 && index(" $(CLIP_FUNCTIONS) ", " " $$3 " ") { print $$3, $$1 }' $<); \
	    test "$$(echo "$$registers" | grep -c .)" -eq $(words $(CLIP_FUNCTIONS)) || \
	    { echo "FLAT_TIMING FAIL: $< lists $$(echo "$$registers" | grep -c .) of the $(words $(CLIP_FUNCTIONS)) clip registers"; exit 1; }; \
	{ echo "# Generated by make check-flat-eco (eco/checks.mk) from $<"; \
	  echo "set new_path_registers {$$(echo $$registers)}"; \
	  printf '%s\n' \
	    'set new_path_ends 0' \
	    'set new_path_missing {}' \
	    'set new_path_worst [dict create max {} min {}]' \
	    'foreach {function register} $$new_path_registers {' \
	    '    foreach {side selector pin} {into -to D from -from CLK} {' \
	    '        set pins [get_pins -quiet u_slice*/$$register/$$pin]' \
	    '        if {[llength $$pins] != 4} {' \
	    '            lappend new_path_missing "$$register/$$pin in [llength $$pins] slices"' \
	    '        }' \
	    '        foreach object $$pins {' \
	    '            set line [list NEW_PATH $$::env(FLAT_MODE) $$::env(FLAT_CORNER) $$side [get_full_name $$object] $$function]' \
	    '            foreach delay {max min} {' \
	    '                set worst {}' \
	    '                foreach end [find_timing_paths $$selector $$object -path_delay $$delay] {' \
	    '                    if {$$worst eq {} || [$$end slack] < [$$worst slack]} {' \
	    '                        set worst $$end' \
	    '                    }' \
	    '                }' \
	    '                if {$$worst eq {}} {' \
	    '                    lappend line none -' \
	    '                    if {$$::env(FLAT_MODE) eq "func"} {' \
	    '                        lappend new_path_missing "$$delay path $$side [get_full_name $$object]"' \
	    '                    }' \
	    '                    continue' \
	    '                }' \
	    '                set slack [sta::time_sta_ui [$$worst slack]]' \
	    '                set other [expr {$$side eq "into" ? [$$worst startpoint] : [$$worst endpoint]}]' \
	    '                lappend line [format %.2f $$slack] [get_full_name $$other]' \
	    '                set known [dict get $$new_path_worst $$delay]' \
	    '                if {$$known eq {} || $$slack < [lindex $$known 0]} {' \
	    '                    dict set new_path_worst $$delay [list $$slack [get_full_name $$object]]' \
	    '                }' \
	    '            }' \
	    '            puts [join $$line]' \
	    '            incr new_path_ends' \
	    '        }' \
	    '    }' \
	    '}' \
	    'set new_path_label "$$::env(FLAT_MODE) $$::env(FLAT_CORNER): $$new_path_ends ends"' \
	    'foreach {delay kind} {max setup min hold} {' \
	    '    lassign [dict get $$new_path_worst $$delay] slack pin' \
	    '    if {$$slack ne {}} {' \
	    '        append new_path_label [format ", worst %s %.2f ps at %s" $$kind $$slack $$pin]' \
	    '    }' \
	    '}' \
	    'if {[llength $$new_path_missing]} {' \
	    '    puts "NEW_PATHS FAIL $$new_path_label, missing: [join [lrange $$new_path_missing 0 7] {; }]"' \
	    '} else {' \
	    '    puts "NEW_PATHS PASS $$new_path_label"' \
	    '}'; } > $@.new
	@mv $@.new $@

# $(call flat_eco_runs,DIR,SLICE_NETLIST,CASES): mode-corner pairs, as check-flat runs them
define flat_eco_runs
	@for case in $(3); do mode=$${case%-*}; corner=$${case#*-}; \
	    log=$(1)/$$case.log; \
	    ( FLAT_KIND=flat FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_SDC="constraints/heather_tdi_$$mode.sdc $(FLAT_NEW_PATHS)" \
	      FLAT_TOP_NETLIST=$(RELEASE_TOP_DIR)/$(VARIANT)/final.v FLAT_SLICE_NETLIST=$(2) \
	      FLAT_TOP_SPEF='$(RELEASE_TOP_DIR)/$(VARIANT)/routed_timing_{corner}.spef' \
	      FLAT_SLICE_SPEF='$(ECO_SLICE_DIR)/routed_timing_{corner}.spef' FLAT_TABLE=$(1)/$$case.tsv \
	      timeout $(CHECK_TIMEOUT) $(call layout_script,scripts/flat_timing.tcl,$$log) ) > /dev/null; \
	    echo "exit $$?" >> $$log; \
	done
endef

check-flat-eco check-flat-eco-case: NUM_CORES = $(CHECK_THREADS)

check-flat-eco: $(FLAT_NEW_PATHS)
	$(call require,layout_script,FLAT_TIMING)
	@rm -rf $(ECO_FLAT_DIR) && mkdir -p $(ECO_FLAT_DIR)
	$(call flat_eco_runs,$(ECO_FLAT_DIR),$(ECO_SLICE_DIR)/final.v,$(FLAT_CASES))
	@grep -h '^NEW_PATH ' $(ECO_FLAT_DIR)/*.log | sort -k2,3 -k5 > $(ECO_FLAT_DIR)/new_paths.txt || true
	@echo "new paths: $$(wc -l < $(ECO_FLAT_DIR)/new_paths.txt) ends in $(ECO_FLAT_DIR)/new_paths.txt"
	$(call verdict,NEW_PATHS,$(ECO_FLAT_DIR)/*.log)
	$(call verdict,FLAT_TIMING,$(ECO_FLAT_DIR)/*.log)

# Release 2.0's slice netlist, whose spare flops are tied off, has none of the new paths. The flat run itself
# goes on to its own verdict, so the case looks for the report's FAIL line alone.
FLAT_ECO_CASE_DIR = $(ECO_CASE_DIR)/flat

check-flat-eco-case: $(FLAT_NEW_PATHS)
	$(call require,layout_script,FLAT_TIMING)
	@rm -rf $(FLAT_ECO_CASE_DIR) && mkdir -p $(FLAT_ECO_CASE_DIR)
	$(call flat_eco_runs,$(FLAT_ECO_CASE_DIR),$(RELEASE_SLICE_DIR)/final.v,func-FF)
	@grep -E '^NEW_PATHS (PASS|FAIL)' $(FLAT_ECO_CASE_DIR)/func-FF.log | cut -c 1-200
	@grep -qE '^NEW_PATHS FAIL func FF: .* missing: max path into u_slice0/spare_' $(FLAT_ECO_CASE_DIR)/func-FF.log \
	    && echo "NEW_PATHS case caught" || { echo "NEW_PATHS case NOT CAUGHT: see $(FLAT_ECO_CASE_DIR)/func-FF.log"; exit 1; }

# CLIP REGISTERS IN SCAN MODE
# The scan shift bench runs inside tdi_clip_scan_tb, which watches the four clip registers of every slice,
# named from the ECO's list, and fails where one is not at 0 after the fourth clock edge in scan mode. The
# shift bench's own verdict stands beside it in the same log.
CLIP_DIR = $(ECO_CHECK_DIR)/clip_scan/$(VARIANT)
CLIP_CASE_DIR = $(ECO_CASE_DIR)/clip_scan

# $(call clip_scan,DIR,NETLISTS,LIST)
define clip_scan
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(2) $(3); do test -f $$file || { echo "CLIP_SCAN FAIL: $$file is missing"; exit 1; }; done
	@$(PYTHON) scripts/scan_shift.py trace $(addprefix --netlist ,$(2)) --output $(1)/chains.mem > $(1)/trace.log 2>&1 || true
	@$(PYTHON) scripts/scan_shift.py clip $(addprefix --netlist ,$(2)) --list $(3) $(addprefix --function ,$(CLIP_FUNCTIONS)) \
	    --scope shift.dut --output $(1)/clip_registers.svh > $(1)/clip.log 2>&1; echo "exit $$?" >> $(1)/clip.log
	@grep -v '^exit' $(1)/clip.log
	$(PYTHON) scripts/sim_files.py gates $(1)/files.f --cells $(ECO_CHECK_CELLS) $(addprefix --netlist ,$(2)) \
		tb/tdi_scan_shift_tb.sv tb/tdi_clip_scan_tb.sv
	@sed -i '1i +incdir+$(1)' $(1)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(1)/files.f,tdi_clip_scan_tb,1,$(1)/shift.log,+chains=$(1)/chains.mem); \
	    echo "exit $$?" >> $(1)/shift.log
	@grep -E '^(CLIP_SCAN|SCAN_SHIFT)' $(1)/shift.log || true
endef

check-clip-scan-eco: $(ECO_CHECK_CELLS)
	$(call require,simulate_gates,CLIP_SCAN)
	$(call clip_scan,$(CLIP_DIR),$(ECO_NETLISTS),$(ECO_SPARE_LIST))
	$(call verdict,CLIP_SCAN,$(CLIP_DIR)/clip.log $(CLIP_DIR)/shift.log)

# A copy of the ECO slice's netlist in which the first clip register takes D straight from the output of
# partial_short_flag's register, with no scan_mode term, must fail.
check-clip-scan-eco-case: $(ECO_CHECK_CELLS)
	$(call require,simulate_gates,CLIP_SCAN)
	@mkdir -p $(CLIP_CASE_DIR)
	$(PYTHON) tests/cases/clip_scan/make_case.py --netlist $(ECO_SLICE_DIR)/final.v --list $(ECO_SPARE_LIST) \
		--function $(firstword $(CLIP_FUNCTIONS)) --out $(CLIP_CASE_DIR)/tdi_slice.v > $(CLIP_CASE_DIR)/damage.txt
	@cat $(CLIP_CASE_DIR)/damage.txt
	$(call clip_scan,$(CLIP_CASE_DIR)/run,$(RELEASE_TOP_DIR)/$(VARIANT)/final.v $(CLIP_CASE_DIR)/tdi_slice.v,$(ECO_SPARE_LIST))
	@register=$$(sed -n 's/^damaged: //p' $(CLIP_CASE_DIR)/damage.txt); \
	    grep -qE "^CLIP_SCAN first wrong sample: u_slice[0-3]/$$register \($(firstword $(CLIP_FUNCTIONS))\)" $(CLIP_CASE_DIR)/run/shift.log \
	    || { echo "CLIP_SCAN case NOT CAUGHT: the first wrong sample is not $$register"; exit 1; }
	$(call caught,CLIP_SCAN,$(CLIP_CASE_DIR)/run/shift.log,^CLIP_SCAN FAIL: .* registers not at 0)
	@rm -f $(CLIP_CASE_DIR)/tdi_slice.v

# CHAIN TABLE
# Every chain's length and polarity from the ECO build's shift check, against release 2.0's stitching
# records, and the whole table equal to release 2.0's (make chains), its title aside.
ECO_CHAIN_TABLE = $(ECO_CHECK_DIR)/chains_$(VARIANT).txt
ECO_SCAN_DIR = $(ECO_CHECK_DIR)/scan/$(VARIANT)
RELEASE_CHAIN_TABLE ?= $(BUILD)/checks/chains_$(VARIANT).txt

# $(call same_table,LOG,RELEASE_TABLE,ECO_TABLE)
define same_table
	@{ if [ ! -s $(2) ] || [ ! -s $(3) ]; then echo "CHAINS_RELEASE FAIL: $(2) or $(3) is missing or empty"; \
	   elif diff <(grep -v '^#' $(2)) <(grep -v '^#' $(3)) > $(1).diff; then \
	       echo "CHAINS_RELEASE PASS: $(3) equals $(2), $$(grep -c '^[0-9]' $(3)) chains"; \
	   else head -20 $(1).diff; echo "CHAINS_RELEASE FAIL: $(3) differs from $(2) in $$(grep -c '^>' $(1).diff) lines"; fi; } > $(1); \
	grep -q '^CHAINS_RELEASE PASS' $(1); echo "exit $$?" >> $(1)
endef

# Release 2.0's own table comes from its scan check of release 2.0's netlists, which make signoff of release
# 2.1 does not otherwise run.
$(RELEASE_CHAIN_TABLE):
	$(MAKE) --no-print-directory VARIANT=$(VARIANT) chains

chains-eco: SHELL := /bin/bash
chains-eco: $(RELEASE_CHAIN_TABLE)
	@mkdir -p $(ECO_CHECK_DIR)
	@$(PYTHON) scripts/chain_table.py $(ECO_SCAN_DIR)/trace.log $(ECO_SCAN_DIR)/shift.log \
	    --slice-chains $(RELEASE_SLICE_DIR)/scan_chains.txt --top-chains $(RELEASE_TOP_DIR)/$(VARIANT)/scan_chains.txt \
	    --title "Scan chains of release 2.1, revision $(VARIANT)" --output $(ECO_CHAIN_TABLE) \
	    > $(ECO_CHECK_DIR)/chains_$(VARIANT).log 2>&1; echo "exit $$?" >> $(ECO_CHECK_DIR)/chains_$(VARIANT).log
	@grep -vE '^(exit|CHAINS (PASS|FAIL))' $(ECO_CHECK_DIR)/chains_$(VARIANT).log
	$(call verdict,CHAINS,$(ECO_CHECK_DIR)/chains_$(VARIANT).log)
	$(call same_table,$(ECO_CHECK_DIR)/chains_release_$(VARIANT).log,$(RELEASE_CHAIN_TABLE),$(ECO_CHAIN_TABLE))
	$(call verdict,CHAINS_RELEASE,$(ECO_CHECK_DIR)/chains_release_$(VARIANT).log)

# Release 2.0's table with one chain a flop longer must differ.
check-chains-eco-case: SHELL := /bin/bash
check-chains-eco-case: $(RELEASE_CHAIN_TABLE)
	@mkdir -p $(ECO_CASE_DIR)/chains
	sed '/^3 /s/ 2657 / 2658 /' $(RELEASE_CHAIN_TABLE) > $(ECO_CASE_DIR)/chains/longer.txt
	$(call same_table,$(ECO_CASE_DIR)/chains/longer.log,$(RELEASE_CHAIN_TABLE),$(ECO_CASE_DIR)/chains/longer.txt)
	$(call caught,CHAINS_RELEASE,$(ECO_CASE_DIR)/chains/longer.log,^> 3 +scan_in\[3\] .* 2658 )

# RELEASE 2.1 HAND-OFF
# The set of release 2.0's hand-off: both revisions' top views, written with the ECO slice's views, and the
# ECO slice's own, with each level's spare map and groups from the ECO's spare check. The slice's final DEF
# goes with them, so that a later metal-only change can check its start against this manifest. The
# abstracts and pin order files must equal release 2.0's, and the drop-in, pin and read-back checks run on
# the folder.
ECO_HANDOFF_SPARES := spare_map.tsv spare_groups.tsv
ECO_HANDOFF_SLICE_FILES = $(HANDOFF_SLICE_FILES) tdi_slice.def $(ECO_HANDOFF_SPARES)
ECO_HANDOFF_TOP_FILES = $(HANDOFF_TOP_FILES) $(ECO_HANDOFF_SPARES)
ECO_HANDOFF_SOURCES = $(foreach revision,$(REVISIONS),$(addprefix $(ECO_TOPS_DIR)/$(revision)/views/,$(HANDOFF_TOP_FILES)) \
		$(SPARE_ECO_DIR)/heather_tdi-$(revision)_map.tsv $(SPARE_ECO_DIR)/heather_tdi-$(revision)_groups.tsv) \
	$(addprefix $(ECO_SLICE_DIR)/views/,$(HANDOFF_SLICE_FILES)) $(ECO_SLICE_DIR)/final.def \
	$(SPARE_ECO_DIR)/tdi_slice_map.tsv $(SPARE_ECO_DIR)/tdi_slice_groups.tsv
ECO_HANDOFF_SAME = $(foreach file,tdi_slice.lef tdi_slice_pins.txt,$(RELEASE_SLICE_DIR)/views/$(file):$(ECO_HANDOFF_DIR)/tdi_slice/$(file)) \
	$(foreach revision,$(REVISIONS),$(foreach file,heather_tdi.lef heather_tdi_pins.txt,\
		$(RELEASE_TOP_DIR)/$(revision)/views/$(file):$(ECO_HANDOFF_DIR)/$(revision)/$(file)))

handoff-eco: SHELL := /bin/bash
handoff-eco:
	@for file in $(ECO_HANDOFF_SOURCES); do test -f $$file || { echo "HANDOFF FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(addprefix $(ECO_HANDOFF_DIR)/,$(REVISIONS) tdi_slice)
	$(foreach revision,$(REVISIONS),\
		cp $(addprefix $(ECO_TOPS_DIR)/$(revision)/views/,$(HANDOFF_TOP_FILES)) $(ECO_HANDOFF_DIR)/$(revision) && \
		cp $(SPARE_ECO_DIR)/heather_tdi-$(revision)_map.tsv $(ECO_HANDOFF_DIR)/$(revision)/spare_map.tsv && \
		cp $(SPARE_ECO_DIR)/heather_tdi-$(revision)_groups.tsv $(ECO_HANDOFF_DIR)/$(revision)/spare_groups.tsv &&) true
	cp $(addprefix $(ECO_SLICE_DIR)/views/,$(HANDOFF_SLICE_FILES)) $(ECO_HANDOFF_DIR)/tdi_slice
	cp $(ECO_SLICE_DIR)/final.def $(ECO_HANDOFF_DIR)/tdi_slice/tdi_slice.def
	cp $(SPARE_ECO_DIR)/tdi_slice_map.tsv $(ECO_HANDOFF_DIR)/tdi_slice/spare_map.tsv
	cp $(SPARE_ECO_DIR)/tdi_slice_groups.tsv $(ECO_HANDOFF_DIR)/tdi_slice/spare_groups.tsv
	@commit=$$(git rev-parse HEAD) || { echo "HANDOFF FAIL: no commit"; exit 1; }; \
	changes=$$(git --no-optional-locks status --porcelain --untracked-files=normal | wc -l); \
	{ echo "# Generated by make handoff-eco (eco/checks.mk); do not edit."; \
	  echo "release 2.1, the clipped-pixel ECO in metal on release 2.0"; \
	  echo "commit $$commit"; \
	  if [ "$$changes" -eq 0 ]; then echo "tree clean"; else echo "tree modified ($$changes paths differ from the commit)"; fi; \
	  echo "# sha256 bytes file"; \
	  cd $(ECO_HANDOFF_DIR) && for file in $(foreach revision,$(REVISIONS),$(addprefix $(revision)/,$(ECO_HANDOFF_TOP_FILES))) \
	      $(addprefix tdi_slice/,$(ECO_HANDOFF_SLICE_FILES)); do \
	      echo "$$(sha256sum $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file"; done; } > $(ECO_HANDOFF_DIR)/MANIFEST.new
	mv $(ECO_HANDOFF_DIR)/MANIFEST.new $(ECO_HANDOFF_DIR)/MANIFEST
	@head -4 $(ECO_HANDOFF_DIR)/MANIFEST
	@echo "manifest: $$(grep -c '^[0-9a-f]\{64\} ' $(ECO_HANDOFF_DIR)/MANIFEST) files"
	@rm -rf $(ECO_CHECK_DIR)/handoff/same && mkdir -p $(ECO_CHECK_DIR)/handoff/same
	$(call same_views,HANDOFF_ECO,$(ECO_CHECK_DIR)/handoff/same,$(ECO_HANDOFF_SAME))
	$(MAKE) --no-print-directory HANDOFF_CHECK_DIR=$(ECO_CHECK_DIR)/handoff check-dropin DROPIN_VIEWS=$(ECO_HANDOFF_DIR)/%
	$(MAKE) --no-print-directory HANDOFF_CHECK_DIR=$(ECO_CHECK_DIR)/handoff check-pins-kept PINS_VIEWS=$(ECO_HANDOFF_DIR)/%
	$(MAKE) --no-print-directory HANDOFF_CHECK_DIR=$(ECO_CHECK_DIR)/handoff check-handoff-readback \
		READBACK_VIEWS=$(ECO_HANDOFF_DIR)/% READBACK_SLICE=$(ECO_HANDOFF_DIR)/tdi_slice
