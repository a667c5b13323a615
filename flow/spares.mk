# SPARE CELLS
# The final DEF of each level against its committed plan and the designed points that the layout wrote.
# The map that a passing check writes is where a metal-only ECO starts.
SPARE_DIR        := $(CHECK_DIR)/spares
SPARE_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS  := $(foreach vt,L R SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_SLICE_LEFS := $(SPARE_CELL_LEFS) $(SPARE_LEF_DIR)/fakeregfile_128x64.lef
SPARE_TOP_LEFS   := $(SPARE_CELL_LEFS) $(SPARE_LEF_DIR)/fakeram_256x64.lef $(BUILD)/tdi_slice/views/tdi_slice.lef
SPARE_SLICE_PLAN := flow/tdi_slice/spare_plan.tsv
SPARE_TOP_PLAN   := flow/heather_tdi/spare_plan.tsv
SPARE_SLICE_DEF  ?= $(BUILD)/tdi_slice/final.def
SPARE_TOP_DEF    ?= $(BUILD)/heather_tdi/$(VARIANT)/final.def
# The slice's abstract copies its own shapes within 0.6 um of the north and south edges.
SPARE_EDGE_BAND  := 0.6

# $(call spare_check,LOG,DEF,LEFS,PLAN,POINTS,MAP,LEVEL[,OPTIONS])
define spare_check
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_spares.py --def $(2) $(addprefix --lef ,$(3)) --plan $(4) \
	    --points $(5) --map $(6) --level $(7) $(8) > $(1) 2>&1; echo "exit $$?" >> $(1)
	@grep -vE '^(exit|SPARES (PASS|FAIL))' $(1) || true
endef

.PHONY: check-spares check-spares-slice check-spares-top check-spares-case
check-spares: check-spares-slice check-spares-top

check-spares-slice:
	$(call spare_check,$(SPARE_DIR)/tdi_slice.log,$(SPARE_SLICE_DEF),$(SPARE_SLICE_LEFS),$(SPARE_SLICE_PLAN),\
		$(BUILD)/tdi_slice/spare_points.tsv,$(BUILD)/tdi_slice/spare_map.tsv,tdi_slice,--edge-band $(SPARE_EDGE_BAND))
	$(call verdict,SPARES,$(SPARE_DIR)/tdi_slice.log)

check-spares-top:
	$(call spare_check,$(SPARE_DIR)/heather_tdi-$(VARIANT).log,$(SPARE_TOP_DEF),$(SPARE_TOP_LEFS),$(SPARE_TOP_PLAN),\
		$(BUILD)/heather_tdi/$(VARIANT)/spare_points.tsv,$(BUILD)/heather_tdi/$(VARIANT)/spare_map.tsv,heather_tdi-$(VARIANT))
	$(call verdict,SPARES,$(SPARE_DIR)/heather_tdi-$(VARIANT).log)

# Damaged copies of the slice's final DEF. The first group of the plan loses its cells, its first flop is
# moved onto the gated clock of a register file, or its first NAND drives a functional register's D input.
# Each copy must fail with its own message, and every failure must name the damaged group or instance, so
# the slice's own DEF must pass for the cases to count.
SPARE_CASE_DIR := $(CHECK_DIR)/spares_case

# $(call spare_case,CASE,PATTERN)
define spare_case
	$(PYTHON) tests/cases/spares/make_case.py --def $(SPARE_SLICE_DEF) --plan $(SPARE_SLICE_PLAN) --case $(1) \
		--out $(SPARE_CASE_DIR)/$(1).def > $(SPARE_CASE_DIR)/$(1)_damage.txt
	@cat $(SPARE_CASE_DIR)/$(1)_damage.txt
	$(call spare_check,$(SPARE_CASE_DIR)/$(1).log,$(SPARE_CASE_DIR)/$(1).def,$(SPARE_SLICE_LEFS),$(SPARE_SLICE_PLAN),\
		$(BUILD)/tdi_slice/spare_points.tsv,$(SPARE_CASE_DIR)/$(1)_map.tsv,tdi_slice,--edge-band $(SPARE_EDGE_BAND))
	@subject=$$(sed -n 's/^damaged: //p' $(SPARE_CASE_DIR)/$(1)_damage.txt); \
	    others=$$(grep '^FAIL ' $(SPARE_CASE_DIR)/$(1).log | grep -vF "FAIL $$subject:"); \
	    if [ -z "$$subject" ] || [ -n "$$others" ]; then \
	        echo "SPARES case $(1) NOT CAUGHT alone: failures beyond $$subject"; exit 1; fi
	$(call caught,SPARES,$(SPARE_CASE_DIR)/$(1).log,$(2))
	@rm -f $(SPARE_CASE_DIR)/$(1).def
endef

check-spares-case:
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	$(call spare_case,missing_group,^FAIL group [a-z0-9]+: missing)
	$(call spare_case,gated_clock,^FAIL spare_[a-z0-9]+_dff0: CLK net .* is gated by .*ICG)
	$(call spare_case,loaded_output,^FAIL spare_[a-z0-9]+_nand0: output Y has a load)
