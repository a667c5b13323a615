ECO_CHECK_DIR     ?= $(BUILD)/checks_eco
ECO_CASE_DIR      ?= $(BUILD)/cases_eco
ECO_HANDOFF_DIR   ?= $(BUILD)/handoff_eco
ECO_TOPS_DIR       ?= $(ECO_DIR)/heather_tdi
ECO_SLICE_RUN     ?= $(BUILD)/signoff/tdi_slice_eco
ECO_TOP_RUN       ?= $(BUILD)/signoff/heather_tdi_eco-$(VARIANT)
RELEASE_SLICE_DIR ?= $(BUILD)/tdi_slice
RELEASE_TOP_DIR   ?= $(BUILD)/heather_tdi
RELEASE_HANDOFF   ?= $(BUILD)/handoff
ECO_NEW_PINS      := cal_rsp_data[26] cal_rsp_data[58]

.PHONY: checks-eco compare-views-eco check-abstracts-eco chains-eco handoff-eco \
	check-compare-views-case check-abstracts-eco-case check-chain-table-case

check-cases: check-compare-views-case check-abstracts-eco-case check-chain-table-case

# SLICE VIEWS AGAINST RELEASE 1.1
# Every old arc at SS, TT and FF within 2 ps, the clock insertion arcs included. New arcs are allowed on
# the two mask pins only.
VIEWS_ECO_LOG = $(ECO_CHECK_DIR)/compare_views.log
VIEWS_TOLERANCE_PS ?= 2

# New wires beside an old port net add coupling, which moves the pin's load and the first load point of
# its tables. The weakest driver of a slice input at the top (INVxp67, about 9.6 ps a fF at SS) turns
# 0.15 fF into 1.5 ps, inside the 2 ps that every arc keeps. A table whose end points moved by up to 5%,
# or whose inner points the view writer chose anew, is read at the old points.
VIEWS_CAP_TOLERANCE_FF ?= 0.15
VIEWS_INDEX_TOLERANCE_PCT ?= 5

compare-views-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	@$(PYTHON) scripts/compare_views.py $(RELEASE_SLICE_DIR)/views $(ECO_SLICE_DIR)/views --corners $(VIEW_CORNERS) \
	    --tolerance $(VIEWS_TOLERANCE_PS) --cap-tolerance $(VIEWS_CAP_TOLERANCE_FF) \
	    --index-tolerance $(VIEWS_INDEX_TOLERANCE_PCT) --resampled $(foreach pin,$(ECO_NEW_PINS),--new-pin '$(pin)') \
	    > $(VIEWS_ECO_LOG) 2>&1; echo "exit $$?" >> $(VIEWS_ECO_LOG)
	@grep -vE '^(exit|VIEWS (PASS|FAIL))' $(VIEWS_ECO_LOG) | head -150
	$(call verdict,VIEWS,$(VIEWS_ECO_LOG))

# A small hand-written view pair passes: values moved by less than 2 ps, the templates renumbered, and new
# arcs and load on cal_rsp_data[26]. Each copy below carries one fault and must fail for it.
VIEWS_CASE := tests/cases/compare_views
VIEWS_CASE_DIR = $(ECO_CASE_DIR)/compare_views
VIEWS_CASE_HOLD      := -e 's/"175.37,/"177.97,/'
VIEWS_CASE_INSERTION := -e 's/291.82/294.42/'
VIEWS_CASE_WRONG_PIN := -e 's/"cal_rsp_data\[26\]"/"swap"/; s/"cal_rsp_data\[27\]"/"cal_rsp_data[26]"/; s/"swap"/"cal_rsp_data[27]"/'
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
	    --new-pin 'cal_rsp_data[26]' > $(VIEWS_CASE_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(VIEWS_CASE_DIR)/$(1).log
endef

check-compare-views-case:
	$(call views_case,good,-e '')
	$(call verdict,VIEWS,$(VIEWS_CASE_DIR)/good.log)
	@grep -q '^SS new arc cal_rsp_data\[26\] hold_rising' $(VIEWS_CASE_DIR)/good.log || \
	    { echo "VIEWS case NOT CAUGHT: the new hold arc of cal_rsp_data[26] is not listed"; exit 1; }
	$(call views_case,hold,$(VIEWS_CASE_HOLD))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/hold.log,^FAIL SS value: cfg_valid hold_rising from clk_core rise_constraint \(1.1\): 175.37 -> 177.97)
	$(call views_case,insertion,$(VIEWS_CASE_INSERTION))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/insertion.log,^FAIL SS value: clk_core max_clock_tree_path .*\(insertion\))
	$(call views_case,wrong_pin,$(VIEWS_CASE_WRONG_PIN))
	$(call caught,VIEWS,$(VIEWS_CASE_DIR)/wrong_pin.log,^FAIL SS new arc: cal_rsp_data\[27\] hold_rising from clk_core on a pin that is not a new pin)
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

# ABSTRACTS AGAINST RELEASE 1.1
# The slice's abstract and each revision's top abstract must equal release 1.1's. Comment lines are left
# out, because the abstract writer stamps its own version there. % stands for the revision.
ABSTRACT_ECO_DIR       ?= $(ECO_CHECK_DIR)/abstracts
ABSTRACT_ECO_SLICE     ?= $(ECO_SLICE_DIR)/views/tdi_slice.lef
ABSTRACT_ECO_TOP       ?= $(ECO_TOPS_DIR)/%/views/heather_tdi.lef
ABSTRACT_RELEASE_SLICE ?= $(RELEASE_SLICE_DIR)/views/tdi_slice.lef
ABSTRACT_RELEASE_TOP   ?= $(RELEASE_TOP_DIR)/%/views/heather_tdi.lef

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

check-abstracts-eco:
	@rm -rf $(ABSTRACT_ECO_DIR) && mkdir -p $(ABSTRACT_ECO_DIR)
	$(call same_view,ABSTRACT_ECO,$(ABSTRACT_ECO_DIR)/tdi_slice.log,$(ABSTRACT_RELEASE_SLICE),$(ABSTRACT_ECO_SLICE))
	$(call same_view,ABSTRACT_ECO,$(ABSTRACT_ECO_DIR)/heather_tdi_a.log,$(subst %,a,$(ABSTRACT_RELEASE_TOP)),$(subst %,a,$(ABSTRACT_ECO_TOP)))
	$(call same_view,ABSTRACT_ECO,$(ABSTRACT_ECO_DIR)/heather_tdi_b.log,$(subst %,b,$(ABSTRACT_RELEASE_TOP)),$(subst %,b,$(ABSTRACT_ECO_TOP)))
	@for log in $(ABSTRACT_ECO_DIR)/*.log; do grep -qx 'exit 0' $$log || grep -v '^exit' $$log; done; true
	$(call verdict,ABSTRACT_ECO,$(ABSTRACT_ECO_DIR)/*.log)

# A new stamp line alone passes. The ECO copy has one more M5 shape in the north edge band, where the mask
# pin's route would drop a via at the pin.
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

# OWN CHECKS ON THE ECO BUILD
# The rules of flow/checks.mk run on the ECO's files, one make each, with their logs under the ECO's own
# check folder. The top's netlist, placement and wires are release 1.1's, so flat timing reads its
# netlist and parasitics from there, and the drop analysis reads the ECO slice with the power of the ECO's
# sign-off runs.
ECO_CHECKS := check-xcheck check-scan check-flat check-ir check-abstract check-macro-power
ECO_NETLISTS = $(ECO_TOPS_DIR)/$(VARIANT)/final.v $(ECO_SLICE_DIR)/final.v
ECO_CHECK_VARIABLES = CHECK_DIR=$(ECO_CHECK_DIR) VARIANT=$(VARIANT) \
	XCHECK_STAGE=final XCHECK_RTL_DIR=$(ECO_SRC)/rtl XCHECK_GATES='$(ECO_NETLISTS)' \
	SCAN_NETLISTS='$(ECO_NETLISTS)' \
	FLAT_TOP_NETLIST=$(RELEASE_TOP_DIR)/$(VARIANT)/final.v \
	FLAT_TOP_SPEF='$(RELEASE_TOP_DIR)/$(VARIANT)/routed_timing_{corner}.spef' \
	FLAT_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v FLAT_SLICE_SPEF='$(ECO_SLICE_DIR)/routed_timing_{corner}.spef' \
	IR_TOP_DEF=$(ECO_TOPS_DIR)/$(VARIANT)/final.def IR_SLICE_DEF=$(ECO_SLICE_DIR)/final.def \
	IR_SLICE_LEF=$(ECO_SLICE_DIR)/views/tdi_slice.lef IR_SLICE_RUN=$(ECO_SLICE_RUN) IR_TOP_RUN=$(ECO_TOP_RUN) \
	ABSTRACT_LEFS='$(foreach revision,$(REVISIONS),$(ECO_TOPS_DIR)/$(revision)/views/heather_tdi.lef)' \
	MACRO_POWER_TABLES='$(ECO_SLICE_RUN)/power/instances.tsv $(ECO_TOP_RUN)/power/instances.tsv'

# The benches and macro models are read from the checkout, so the ECO must leave them as they are.
ECO_CHECK_BENCHES := tb/tdi_xcheck_tb.sv tb/tdi_scan_shift_tb.sv tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v

checks-eco: eco-src
	@failed=0; \
	for file in $(ECO_CHECK_BENCHES); do cmp -s $$file $(ECO_SRC)/$$file || \
	    { echo "CHECKS_ECO FAIL: the ECO changes $$file, which the checks read from the checkout"; failed=1; }; done; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) $$check || { echo "CHECKS_ECO FAIL: $$check"; failed=1; }; \
	done; \
	grep -qF '$(ECO_SRC)/rtl/tdi_slice.sv' $(ECO_CHECK_DIR)/xcheck/$(VARIANT)/rtl.f 2>/dev/null || \
	    { echo "CHECKS_ECO FAIL: the four-state RTL runs did not read $(ECO_SRC)/rtl"; failed=1; }; \
	$(MAKE) --no-print-directory chains-eco || failed=1; \
	if [ $$failed -eq 0 ]; then echo "CHECKS_ECO PASS: revision $(VARIANT)"; \
	else echo "CHECKS_ECO FAIL: revision $(VARIANT)"; exit 1; fi

# CHAIN TABLE
# Every chain's length and polarity from the ECO build's shift check, against the stitching records of the
# ECO slice and of release 1.1's top.
ECO_CHAIN_TABLE = $(ECO_CHECK_DIR)/chains_$(VARIANT).txt
ECO_SCAN_DIR = $(ECO_CHECK_DIR)/scan/$(VARIANT)
ECO_TOP_CHAINS ?= $(RELEASE_TOP_DIR)/$(VARIANT)/scan_chains.txt

chains-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	@$(PYTHON) scripts/chain_table.py $(ECO_SCAN_DIR)/trace.log $(ECO_SCAN_DIR)/shift.log \
	    --slice-chains $(ECO_SLICE_DIR)/scan_chains.txt --top-chains $(ECO_TOP_CHAINS) \
	    --title "Scan chains of release 1.2, revision $(VARIANT)" --output $(ECO_CHAIN_TABLE) \
	    > $(ECO_CHECK_DIR)/chains_$(VARIANT).log 2>&1; echo "exit $$?" >> $(ECO_CHECK_DIR)/chains_$(VARIANT).log
	@grep -vE '^(exit|CHAINS (PASS|FAIL))' $(ECO_CHECK_DIR)/chains_$(VARIANT).log
	$(call verdict,CHAINS,$(ECO_CHECK_DIR)/chains_$(VARIANT).log)

# The slice's stitching record gives chain 1 a register more than the netlists carry.
CHAIN_CASE := tests/cases/chain_table

check-chain-table-case:
	@mkdir -p $(ECO_CASE_DIR)
	@$(PYTHON) scripts/chain_table.py $(CHAIN_CASE)/trace.log $(CHAIN_CASE)/shift.log \
	    --slice-chains $(CHAIN_CASE)/slice_chains.txt --top-chains $(CHAIN_CASE)/top_chains.txt \
	    --output $(ECO_CASE_DIR)/chains.txt > $(ECO_CASE_DIR)/chains.log 2>&1; echo "exit $$?" >> $(ECO_CASE_DIR)/chains.log
	$(call caught,CHAINS,$(ECO_CASE_DIR)/chains.log,^FAIL chain 1: 2654 flops traced in the netlists. 2655 in)

# RELEASE 1.2 HAND-OFF
# The same set as release 1.1's hand-off: both revisions' top views, written with the ECO slice's views,
# and the ECO slice's own. The abstracts and pin order files must equal release 1.1's delivered copies, and
# the drop-in and read-back checks run on the folder.
ECO_HANDOFF_SOURCES = $(foreach revision,$(REVISIONS),$(addprefix $(ECO_TOPS_DIR)/$(revision)/views/,$(HANDOFF_TOP_FILES))) \
	$(addprefix $(ECO_SLICE_DIR)/views/,$(HANDOFF_SLICE_FILES))
ECO_HANDOFF_SAME := a/heather_tdi.lef a/heather_tdi_pins.txt b/heather_tdi.lef b/heather_tdi_pins.txt \
	tdi_slice/tdi_slice.lef tdi_slice/tdi_slice_pins.txt

handoff-eco:
	@for file in $(ECO_HANDOFF_SOURCES); do test -f $$file || { echo "HANDOFF FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(addprefix $(ECO_HANDOFF_DIR)/,$(REVISIONS) tdi_slice)
	$(foreach revision,$(REVISIONS),\
		cp $(addprefix $(ECO_TOPS_DIR)/$(revision)/views/,$(HANDOFF_TOP_FILES)) $(ECO_HANDOFF_DIR)/$(revision) &&) true
	cp $(addprefix $(ECO_SLICE_DIR)/views/,$(HANDOFF_SLICE_FILES)) $(ECO_HANDOFF_DIR)/tdi_slice
	@commit=$$(git rev-parse HEAD) || { echo "HANDOFF FAIL: no commit"; exit 1; }; \
	changes=$$(git --no-optional-locks status --porcelain --untracked-files=normal | wc -l); \
	{ echo "# Generated by make handoff-eco (eco/checks.mk); do not edit."; \
	  echo "release 1.2, the column mask ECO on release 1.1"; \
	  echo "commit $$commit"; \
	  if [ "$$changes" -eq 0 ]; then echo "tree clean"; else echo "tree modified ($$changes paths differ from the commit)"; fi; \
	  echo "# sha256 bytes file"; \
	  cd $(ECO_HANDOFF_DIR) && for file in $(foreach revision,$(REVISIONS),$(addprefix $(revision)/,$(HANDOFF_TOP_FILES))) \
	      $(addprefix tdi_slice/,$(HANDOFF_SLICE_FILES)); do \
	      echo "$$(sha256sum $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file"; done; } > $(ECO_HANDOFF_DIR)/MANIFEST.new
	mv $(ECO_HANDOFF_DIR)/MANIFEST.new $(ECO_HANDOFF_DIR)/MANIFEST
	@head -4 $(ECO_HANDOFF_DIR)/MANIFEST
	@rm -rf $(ECO_CHECK_DIR)/handoff/same && mkdir -p $(ECO_CHECK_DIR)/handoff/same
	$(foreach file,$(ECO_HANDOFF_SAME),\
		$(call same_view,HANDOFF_ECO,$(ECO_CHECK_DIR)/handoff/same/$(subst /,_,$(file)).log,$(RELEASE_HANDOFF)/$(file),$(ECO_HANDOFF_DIR)/$(file))$(newline))
	@for log in $(ECO_CHECK_DIR)/handoff/same/*.log; do grep -qx 'exit 0' $$log || grep -v '^exit' $$log; done; true
	$(call verdict,HANDOFF_ECO,$(ECO_CHECK_DIR)/handoff/same/*.log)
	$(MAKE) --no-print-directory HANDOFF_CHECK_DIR=$(ECO_CHECK_DIR)/handoff check-dropin DROPIN_VIEWS=$(ECO_HANDOFF_DIR)/%
	$(MAKE) --no-print-directory HANDOFF_CHECK_DIR=$(ECO_CHECK_DIR)/handoff check-handoff-readback \
		READBACK_VIEWS=$(ECO_HANDOFF_DIR)/% READBACK_SLICE=$(ECO_HANDOFF_DIR)/tdi_slice

define newline


endef

# 16-LANE BENCH
# The patched bench at 16 lanes, where the pixel takes the block-1 beat's word. Sign-off builds its bench
# at the package's 32 lanes, so these runs are the simulator's. Release 1.1's RTL under the same bench
# must fail the mask test.
BENCH16_DIR = $(ECO_CHECK_DIR)/bench16
BENCH16_TESTS := mask workload calibration orders
BENCH16_BENCH = $(ECO_SRC)/tb/tdi_bench_pkg.sv $(ECO_SRC)/tb/heather_tdi_tb.sv

.PHONY: check-bench16-eco check-bench16-eco-case
check-bench16-eco: eco-src $(CHECK_CELLS)
	$(call require,simulate,BENCH16)
	@rm -rf $(BENCH16_DIR) && mkdir -p $(BENCH16_DIR)
	$(PYTHON) scripts/sim_files.py rtl $(BENCH16_DIR)/files.f --cells $(CHECK_CELLS) --rtl-dir $(ECO_SRC)/rtl $(BENCH16_BENCH)
	sed -i '1i +define+TDI_LANES=16' $(BENCH16_DIR)/files.f
	@for test in $(BENCH16_TESTS); do log=$(BENCH16_DIR)/$$test.log; \
	    timeout $(CHECK_TIMEOUT) $(call simulate,$(BENCH16_DIR)/files.f,heather_tdi_tb,1,$$log,+test=$$test); \
	    echo "exit $$?" >> $$log; \
	    if grep -q 'lanes 16' $$log && grep -qx 'BENCH PASS' $$log; then echo "BENCH16 PASS: $$test"; \
	    else echo "BENCH16 FAIL: $$test, see $$log"; fi >> $$log; \
	done
	$(call verdict,BENCH16,$(BENCH16_DIR)/*.log)

check-bench16-eco-case: eco-src $(CHECK_CELLS)
	$(call require,simulate,BENCH16)
	@rm -rf $(ECO_CASE_DIR)/bench16 && mkdir -p $(ECO_CASE_DIR)/bench16
	$(PYTHON) scripts/sim_files.py rtl $(ECO_CASE_DIR)/bench16/files.f --cells $(CHECK_CELLS) $(BENCH16_BENCH)
	sed -i '1i +define+TDI_LANES=16' $(ECO_CASE_DIR)/bench16/files.f
	@log=$(ECO_CASE_DIR)/bench16/mask.log; \
	    timeout $(CHECK_TIMEOUT) $(call simulate,$(ECO_CASE_DIR)/bench16/files.f,heather_tdi_tb,1,$$log,+test=mask); \
	    echo "exit $$?" >> $$log; \
	    if grep -q 'lanes 16' $$log && grep -qx 'BENCH PASS' $$log; then echo "BENCH16 PASS: mask"; \
	    else echo "BENCH16 FAIL: mask, see $$log"; fi >> $$log
	@grep -q 'lanes 16' $(ECO_CASE_DIR)/bench16/mask.log && grep -qx 'BENCH FAIL' $(ECO_CASE_DIR)/bench16/mask.log \
	    && grep -q 'word mismatch' $(ECO_CASE_DIR)/bench16/mask.log \
	    && echo "BENCH16 case caught: release 1.1's RTL fails the 16-lane mask test" \
	    || { echo "BENCH16 case NOT CAUGHT: see $(ECO_CASE_DIR)/bench16/mask.log"; exit 1; }
