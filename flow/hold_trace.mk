# HOLD BUFFERS
# The routed top's hold buffers by start and end group, those that the ECO stage added apart from the
# flow's own. The target reads the layout as it stands and builds nothing, so a missing DEF fails.
HOLD_TRACE_DIR    ?= $(BUILD)/hold_trace
HOLD_TRACE_DEF    ?= $(BUILD)/heather_tdi/$(VARIANT)/final.def
HOLD_TRACE_BEFORE ?= $(BUILD)/heather_tdi/$(VARIANT)/routed.def
HOLD_TRACE_LEFS   := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(BUILD)/tdi_slice/views/tdi_slice.lef

.PHONY: hold-buffers hold-buffers-case hold-margins
check-cases: hold-buffers-case
hold-buffers:
	@mkdir -p $(HOLD_TRACE_DIR)
	@$(PYTHON) scripts/hold_buffer_groups.py $(HOLD_TRACE_DEF) --before $(HOLD_TRACE_BEFORE) \
	    $(addprefix --lef ,$(HOLD_TRACE_LEFS)) --tsv $(HOLD_TRACE_DIR)/heather_tdi-$(VARIANT).tsv \
	    > $(HOLD_TRACE_DIR)/heather_tdi-$(VARIANT).log 2>&1; \
	    status=$$?; cat $(HOLD_TRACE_DIR)/heather_tdi-$(VARIANT).log; exit $$status

# Hold at the slices' sample pins and the slices' clock arrival, by default on the routed database that the
# ECO stage starts from, one corner a session. HOLD_MARGIN_PARASITICS=placement reads a placed or clock tree
# database.
HOLD_MARGIN_ODB        ?= $(BUILD)/heather_tdi/$(VARIANT)/routed.odb
HOLD_MARGIN_PARASITICS ?= extracted
HOLD_MARGIN_THREADS    ?= 4
HOLD_MARGIN_NAME       ?= $(VARIANT)-$(basename $(notdir $(HOLD_MARGIN_ODB)))

hold-margins: NUM_CORES = $(HOLD_MARGIN_THREADS)
hold-margins:
	@mkdir -p $(HOLD_TRACE_DIR)
	@for corner in SS FF; do \
	    report=$(HOLD_TRACE_DIR)/margins-$(HOLD_MARGIN_NAME)-$$corner.rpt; rm -f $$report; \
	    ODB_FILE=$(HOLD_MARGIN_ODB) REPORT_CORNER=$$corner PARASITICS=$(HOLD_MARGIN_PARASITICS) REPORT_FILE=$$report \
	    SPEF_FILE=$(HOLD_TRACE_DIR)/margins-$(HOLD_MARGIN_NAME).spef SDC_FILE=constraints/heather_tdi_func.sdc \
	    SLICE_VIEWS=$(BUILD)/tdi_slice/views PROJECT_DIR=$(CURDIR) \
	        $(call layout_script,flow/scripts/slice_hold_margin.tcl,$(HOLD_TRACE_DIR)/margins-$(HOLD_MARGIN_NAME)-$$corner.log); \
	    cat $$report; \
	done

# A small layout with three hold buffers, one of them from the stage before, must give its two groups,
# and the same layout cut off inside its nets must fail.
HOLD_CASE_DIR := tests/cases/hold_buffer_groups
HOLD_CASE_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

hold-buffers-case:
	@mkdir -p $(HOLD_TRACE_DIR)/case
	@$(PYTHON) scripts/hold_buffer_groups.py $(HOLD_CASE_DIR)/after.def --before $(HOLD_CASE_DIR)/before.def \
	    --lef $(HOLD_CASE_LEF) > $(HOLD_TRACE_DIR)/case/good.log 2>&1; echo "exit $$?" >> $(HOLD_TRACE_DIR)/case/good.log
	@cat $(HOLD_TRACE_DIR)/case/good.log
	@grep -qx 'exit 0' $(HOLD_TRACE_DIR)/case/good.log \
	    && grep -qE '^port line_strobe +u_line register +1 +1 +1$$' $(HOLD_TRACE_DIR)/case/good.log \
	    && grep -qE '^u_line register +u_line register +0 +1 +1$$' $(HOLD_TRACE_DIR)/case/good.log \
	    && grep -q '3 hold buffers in 2 groups, 1 of them in .*, 2 added, 0 removed$$' $(HOLD_TRACE_DIR)/case/good.log \
	    || { echo "HOLD_BUFFERS case: the small layout did not give its two groups"; exit 1; }
	@$(PYTHON) scripts/hold_buffer_groups.py $(HOLD_CASE_DIR)/truncated.def --lef $(HOLD_CASE_LEF) \
	    > $(HOLD_TRACE_DIR)/case/truncated.log 2>&1; echo "exit $$?" >> $(HOLD_TRACE_DIR)/case/truncated.log
	@cat $(HOLD_TRACE_DIR)/case/truncated.log
	@grep -qx 'exit 1' $(HOLD_TRACE_DIR)/case/truncated.log && grep -q '^HOLD_BUFFERS FAIL: ' $(HOLD_TRACE_DIR)/case/truncated.log \
	    || { echo "HOLD_BUFFERS case NOT CAUGHT: the cut layout did not fail"; exit 1; }
	@echo "HOLD_BUFFERS case caught"
