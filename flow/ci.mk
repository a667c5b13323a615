# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, so one landing shows every miss. A step passes only
# on exit 0, and the summary line is the last line of the run.
CI_DIR   := $(BUILD)/ci
CI_CORES ?= 4

# The function checks and the flow run side by side, each group in its own order.
CI_FUNCTION := lock model-self-test function-top function-slice
CI_FLOW     := flow-slice equiv-slice early-slice floorplan-slice flow-top equiv-top equiv-findings-case early-top \
	floorplan-top floorplan-case ir-early-top flow-results spares equiv-final views-top flow-top-b spares-b dropin \
	dropin-case pins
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
	$(MAKE) check-floorplan-case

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

# The top's port registers are held to sign-off's 5% of each clock's period from the mean arrival.
ci-flow-results: flow-checks-slice flow-checks-top
	$(PYTHON) scripts/check_flow.py --pending signoff/pending \
		--level tdi_slice_1500=$(BUILD)/tdi_slice --level heather_tdi_1500-a=$(BUILD)/heather_tdi/a \
		--port-skew heather_tdi_1500-a:clk_core=33.3,clk_link=50.0

# FLOW RESULTS
# The last database that a level reached is held to its constraints at SS (setup and hold) and FF (hold).
last_stage = $(firstword $(foreach stage,eco routed cts placed,$(wildcard $(1)/$(stage).odb)))
TOP_EXTRA_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(BUILD)/tdi_slice/views/tdi_slice_$(1).lib

.PHONY: flow-checks-slice flow-checks-top
flow-checks-slice:
	$(foreach corner,SS FF,$(call flow_checks,$(BUILD)/tdi_slice,constraints/tdi_slice_func.sdc,$(corner),) &&) true

flow-checks-top:
	$(foreach corner,SS FF,$(call flow_checks,$(BUILD)/heather_tdi/a,constraints/heather_tdi_func.sdc,$(corner),$(call TOP_EXTRA_LIBS,$(corner))) &&) true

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
