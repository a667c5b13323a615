# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so one landing shows every miss. A step passes only
# on exit 0, and the summary line is the last line of the run.
CI_DIR   := $(BUILD)/ci
CI_CORES ?= 4

# The function checks and the flow run side by side, each group in its own order.
CI_FUNCTION := lock model-self-test function-top function-slice
CI_FLOW     := flow-slice equiv-slice early-slice floorplan-slice flow-top equiv-top equiv-findings-case early-top \
	floorplan-top floorplan-case ir-early-top spares equiv-final views-top flow-top-b spares-b flow-results \
	flow-results-case dropin dropin-case pins
CI_SIM := bench16 chain-table-case

.PHONY: check $(addprefix ci-,$(CI_FUNCTION) $(CI_FLOW) $(CI_SIM))

check:
	scripts/run_checks.sh $(CI_DIR) "$(CI_FUNCTION)" "$(CI_FLOW)" "$(CI_SIM)"

ci-lock:
	signoff lock

ci-model-self-test:
	$(PYTHON) model/tdi_model.py

ci-function-top:
	signoff run signoff/heather_tdi_1500.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
		--out $(CI_DIR)/heather_tdi_1500-function

ci-function-slice:
	signoff run signoff/tdi_slice_1500.toml --only lock,design,bench,coverage,mutants,faults -j $(CI_CORES) \
		--out $(CI_DIR)/tdi_slice_1500-function

ci-flow-slice:
	$(MAKE) NUM_CORES=8 slice

ci-flow-top:
	$(MAKE) VARIANT=a NUM_CORES=8 top

ci-equiv-slice:
	$(MAKE) NUM_CORES=8 equiv-slice

# The top's flow makes its equivalence run as well; this step names it in the summary.
ci-equiv-top:
	$(MAKE) VARIANT=a NUM_CORES=8 equiv-top

ci-equiv-findings-case:
	$(MAKE) check-equiv-findings-case

ci-early-slice:
	signoff run signoff/tdi_slice_1500.toml --early $(BUILD)/tdi_slice/placed.def -j $(CI_CORES) \
		--out $(CI_DIR)/tdi_slice_1500-early

ci-early-top:
	signoff run signoff/heather_tdi_1500.toml --early $(BUILD)/heather_tdi/a/placed.def -j $(CI_CORES) \
		--out $(CI_DIR)/heather_tdi_1500-early

ci-floorplan-slice:
	$(MAKE) check-floorplan-slice

ci-floorplan-top:
	$(MAKE) VARIANT=a check-floorplan-top

ci-floorplan-case:
	$(MAKE) check-floorplan-case check-floorplan-pending-case

ci-ir-early-top:
	$(MAKE) VARIANT=a check-ir-early

# Revision B's top and both tops' abstracts, for the drop-in check. B's floorplan check reads A's layout.
ci-views-top:
	$(MAKE) VARIANT=a NUM_CORES=8 views-top

ci-flow-top-b:
	$(MAKE) VARIANT=b NUM_CORES=8 top views-top

# The spare cells of the slice and of each top's final DEF, and the check's three bad inputs
ci-spares:
	$(MAKE) check-spares-slice
	$(MAKE) VARIANT=a check-spares-top
	$(MAKE) check-spares-case

ci-spares-b:
	$(MAKE) VARIANT=b check-spares-top

# The routed slice with its chains and spares against the RTL, and the same proof against a bad RTL
ci-equiv-final:
	$(MAKE) NUM_CORES=8 equiv-final-slice check-equiv-final-case

# Both tops' pin order files against release 1.2's
ci-pins:
	$(MAKE) check-pins-kept check-pins-kept-case

ci-dropin:
	$(MAKE) check-dropin

ci-dropin-case:
	$(MAKE) check-dropin-case

# The slice and both revisions' tops, after B's top is built. Each top's layout comes from its ECO stage,
# whose route is read as well, and its port registers are held to sign-off's 5% of each clock's period
# from the mean arrival.
FLOW_LEVELS := --level tdi_slice_1500=$(BUILD)/tdi_slice \
	$(foreach revision,a b,--level heather_tdi_1500-$(revision)=$(BUILD)/heather_tdi/$(revision) --eco heather_tdi_1500-$(revision) \
	--port-skew heather_tdi_1500-$(revision):clk_core=33.3,clk_link=50.0)

ci-flow-results:
	$(MAKE) flow-checks-slice
	$(MAKE) VARIANT=a flow-checks-top
	$(MAKE) VARIANT=b flow-checks-top
	$(PYTHON) scripts/check_flow.py --pending signoff/pending $(FLOW_LEVELS)

ci-flow-results-case:
	$(MAKE) check-flow-results-case

# FLOW RESULTS
# The last database that a level reached is held to its constraints at SS (setup and hold) and FF (hold).
last_stage = $(firstword $(foreach stage,eco routed cts placed,$(wildcard $(1)/$(stage).odb)))
TOP_EXTRA_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(BUILD)/tdi_slice/views/tdi_slice_$(1).lib

.PHONY: flow-checks-slice flow-checks-top check-flow-results-case
flow-checks-slice:
	$(foreach corner,SS FF,$(call flow_checks,$(BUILD)/tdi_slice,constraints/tdi_slice_func.sdc,$(corner),) &&) true

flow-checks-top:
	$(foreach corner,SS FF,$(call flow_checks,$(BUILD)/heather_tdi/$(VARIANT),constraints/heather_tdi_func.sdc,$(corner),$(call TOP_EXTRA_LIBS,$(corner))) &&) true

# Small level folders that pass the flow check in every item but the ECO stage. An ECO route that ends with
# no violation passes, as does an ECO stage that kept the routed database, whose stale report is not read.
# An ECO route that ends with 3 violations, a log without the count and a log and report that disagree
# must each fail.
FLOW_CASE := tests/cases/flow_results
FLOW_CASE_DIR := $(CHECK_DIR)/flow_results_case
FLOW_CASE_LEVELS := clean kept violations no_count disagree

check-cases: check-flow-results-case

# $(call flow_case,LEVEL,PATTERN)
define flow_case
	@$(PYTHON) scripts/check_flow.py --pending /dev/null --level heather_tdi_1500-a=$(FLOW_CASE_DIR)/$(1) \
	    --eco heather_tdi_1500-a > $(FLOW_CASE_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(FLOW_CASE_DIR)/$(1).log
	$(call caught,FLOW CHECK,$(FLOW_CASE_DIR)/$(1).log,$(2))
endef

check-flow-results-case:
	@for level in $(FLOW_CASE_LEVELS); do \
	    dir=$(FLOW_CASE_DIR)/$$level; rm -rf $$dir; mkdir -p $$dir/orfs/logs/asap7/heather_tdi/base || exit 1; \
	    cp $(FLOW_CASE)/route.log $$dir/orfs/logs/asap7/heather_tdi/base/5_2_route.log; \
	    for corner in SS FF; do cp $(FLOW_CASE)/flow_checks.txt $$dir/flow_checks_$$corner.txt; : > $$dir/flow_checks_$$corner.log; done; \
	    touch $$dir/routed.odb $$dir/eco.odb; : > $$dir/eco_drc.rpt; \
	done
	cp $(FLOW_CASE)/eco_clean.log $(FLOW_CASE_DIR)/clean/eco.log
	cp $(FLOW_CASE)/eco_kept.log $(FLOW_CASE_DIR)/kept/eco.log
	cp $(FLOW_CASE)/eco_violations_drc.rpt $(FLOW_CASE_DIR)/kept/eco_drc.rpt
	cp $(FLOW_CASE)/eco_violations.log $(FLOW_CASE_DIR)/violations/eco.log
	cp $(FLOW_CASE)/eco_violations_drc.rpt $(FLOW_CASE_DIR)/violations/eco_drc.rpt
	cp $(FLOW_CASE)/eco_no_count.log $(FLOW_CASE_DIR)/no_count/eco.log
	cp $(FLOW_CASE)/eco_clean.log $(FLOW_CASE_DIR)/disagree/eco.log
	cp $(FLOW_CASE)/eco_violations_drc.rpt $(FLOW_CASE_DIR)/disagree/eco_drc.rpt
	$(PYTHON) scripts/check_flow.py --pending /dev/null --eco heather_tdi_1500-a --eco heather_tdi_1500-b \
		--level heather_tdi_1500-a=$(FLOW_CASE_DIR)/clean --level heather_tdi_1500-b=$(FLOW_CASE_DIR)/kept
	$(call flow_case,violations,^FAIL  flow_heather_tdi_1500-a_eco_router_violations 3$$)
	$(call flow_case,no_count,^ERROR heather_tdi_1500-a: no violation count before the end of the detailed route)
	$(call flow_case,disagree,^ERROR heather_tdi_1500-a: eco.log ends with 0 violations. but eco_drc.rpt lists 3$$)

# $(call flow_checks,LEVEL_DIR,SDC,CORNER,EXTRA_LIBS)
flow_checks = test -n "$(call last_stage,$(1))" && \
	ODB_FILE=$(call last_stage,$(1)) SDC_FILE=$(2) REPORT_CORNER=$(3) EXTRA_LIBS="$(4)" \
	REPORT_FILE=$(1)/flow_checks_$(3).txt \
	SPEF_FILE=$(if $(filter eco.odb routed.odb,$(notdir $(call last_stage,$(1)))),$(wildcard $(1)/routed_timing_$(3).spef)) \
	CLOCK_TREE_BUILT=$(if $(findstring placed.odb,$(call last_stage,$(1))),0,1) \
	ROUTED=$(if $(filter eco.odb routed.odb,$(notdir $(call last_stage,$(1)))),1,0) \
	$(call layout_script,flow/scripts/flow_checks.tcl,$(1)/flow_checks_$(3).log)

# The 16-lane bench and the cases of the simulator's runs, beside the other two groups.
ci-bench16:
	$(MAKE) check-bench16 check-bench16-case check-line-state-case

ci-chain-table-case:
	$(MAKE) check-chain-table-case
