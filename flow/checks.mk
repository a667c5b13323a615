CHECK_DIR     := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_SEEDS   ?= 1 2 3
CHECK_TIMEOUT ?= 3600
CHECK_CELLS   := $(CHECK_DIR)/asap7_cells.v

.PHONY: checks check-cases check-equiv-findings-case check-xcheck check-scan check-flat check-abstract check-macro-power \
	check-xcheck-case check-scan-case check-flat-case check-abstract-case check-macro-power-case \
	check-ir check-ir-case check-ir-early ir-lumped

checks: check-xcheck check-scan chains check-flat flat-compare check-abstract check-macro-power check-ir check-bench16 check-spares-top
check-cases: check-xcheck-case check-scan-case check-chain-table-case check-flat-case check-abstract-case check-macro-power-case \
	check-ir-case check-equiv-findings-case check-bench16-case check-line-state-case check-spares-case check-equiv-final-case \
	flat-compare-case check-floorplan-pending-case

# $(call require,MACRO,CHECK): a check cannot run, and so fails, when make lacks the tool macro it needs
require = $(if $(value $(1)),@true,@echo "$(2) FAIL: $(1) is not defined (tools/tools.mk)"; exit 1)

# $(call verdict,CHECK,LOGS): every log needs the check's PASS line and the run's exit 0
define verdict
	@failed=0; for log in $(2); do \
	    line=$$(grep -E '^$(1) (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    [ -n "$$line" ] || line="$(1) FAIL: $$log has no result (crash or time-out)"; \
	    echo "$$line"; \
	    case "$$line" in \
	        "$(1) PASS"*) grep -qx 'exit 0' $$log || { echo "$(1) FAIL: $$log exited non-zero"; failed=1; } ;; \
	        *) failed=1 ;; \
	    esac; \
	done; test $$failed -eq 0
endef

# $(call caught,CHECK,LOG,PATTERN): a bad input must end in the check's FAIL line, a non-zero exit and PATTERN
define caught
	@line=$$(grep -E '^$(1) (PASS|FAIL)' $(2) | tail -1); echo "$$line"; \
	case "$$line" in "$(1) FAIL"*) ;; *) echo "$(1) case NOT CAUGHT: see $(2)"; exit 1 ;; esac; \
	grep -qx 'exit 0' $(2) && { echo "$(1) case NOT CAUGHT: the run exited 0"; exit 1; }; \
	grep -qE '$(3)' $(2) || { echo "$(1) case NOT CAUGHT: no line matches '$(3)'"; exit 1; }; \
	echo "$(1) case caught"
endef

$(CHECK_CELLS): scripts/sim_files.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/sim_files.py cells $@

# FOUR-STATE RESET
# RTL and the netlists of both levels (synthesized, or XCHECK_STAGE=final) start from X, go through both
# resets and the scan exit sequence, and must show no unknown control output once each has its stated
# latency behind it.
XCHECK_DIR   := $(CHECK_DIR)/xcheck/$(VARIANT)
XCHECK_STAGE ?= synth
XCHECK_GATES ?= $(BUILD)/heather_tdi/$(VARIANT)/$(XCHECK_STAGE).v $(BUILD)/tdi_slice/$(XCHECK_STAGE).v
XCHECK_SCENARIOS := power_up scan_exit

check-xcheck: $(CHECK_CELLS)
	$(call require,simulate,XCHECK)
	$(call require,simulate_gates,XCHECK)
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	$(PYTHON) scripts/sim_files.py rtl $(XCHECK_DIR)/rtl.f --cells $(CHECK_CELLS) tb/tdi_xcheck_tb.sv
	$(PYTHON) scripts/sim_files.py gates $(XCHECK_DIR)/gates.f --cells $(CHECK_CELLS) \
		$(addprefix --netlist ,$(XCHECK_GATES)) tb/tdi_xcheck_tb.sv
	@for scenario in $(XCHECK_SCENARIOS); do for seed in $(CHECK_SEEDS); do \
	    log=$(XCHECK_DIR)/rtl-$$scenario-$$seed.log; \
	    timeout $(CHECK_TIMEOUT) $(call simulate,$(XCHECK_DIR)/rtl.f,tdi_xcheck_tb,$$seed,$$log,+scenario=$$scenario +design=rtl); \
	    echo "exit $$?" >> $$log; \
	    log=$(XCHECK_DIR)/$(XCHECK_STAGE)-$$scenario-$$seed.log; \
	    timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(XCHECK_DIR)/gates.f,tdi_xcheck_tb,$$seed,$$log,+scenario=$$scenario +design=$(XCHECK_STAGE)_$(VARIANT)); \
	    echo "exit $$?" >> $$log; \
	done; done
	$(call verdict,XCHECK,$(XCHECK_DIR)/*.log)

# The status register of a copy of the RTL loses its reset, so the status bits stay unknown.
XCHECK_CASE_DIR := $(CHECK_DIR)/xcheck_case

check-xcheck-case: $(CHECK_CELLS)
	$(call require,simulate,XCHECK)
	@rm -rf $(XCHECK_CASE_DIR) && mkdir -p $(XCHECK_CASE_DIR)
	cp -r rtl $(XCHECK_CASE_DIR)/rtl
	patch -s -p1 -d $(XCHECK_CASE_DIR) < tests/cases/xcheck_status_no_reset.patch
	$(PYTHON) scripts/sim_files.py rtl $(XCHECK_CASE_DIR)/rtl.f --cells $(CHECK_CELLS) \
		--rtl-dir $(XCHECK_CASE_DIR)/rtl tb/tdi_xcheck_tb.sv
	@timeout $(CHECK_TIMEOUT) $(call simulate,$(XCHECK_CASE_DIR)/rtl.f,tdi_xcheck_tb,1,$(XCHECK_CASE_DIR)/run.log,+scenario=power_up +design=rtl_case); \
	    echo "exit $$?" >> $(XCHECK_CASE_DIR)/run.log
	$(call caught,XCHECK,$(XCHECK_CASE_DIR)/run.log,status_line_error is X)

# SCAN SHIFT
# The chains are stitched in the layout, so the check reads the final netlists. A chain that does not
# reach its scan_out fails.
SCAN_DIR      := $(CHECK_DIR)/scan/$(VARIANT)
SCAN_NETLISTS ?= $(BUILD)/heather_tdi/$(VARIANT)/final.v $(BUILD)/tdi_slice/final.v

# $(call scan_shift,DIR,NETLISTS)
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@for netlist in $(2); do test -f $$netlist || { echo "SCAN FAIL: $$netlist is missing"; exit 1; }; done
	@$(PYTHON) scripts/scan_shift.py trace $(addprefix --netlist ,$(2)) --output $(1)/chains.mem > $(1)/trace.log 2>&1 || true
	@cat $(1)/trace.log
	$(PYTHON) scripts/sim_files.py gates $(1)/files.f --cells $(CHECK_CELLS) $(addprefix --netlist ,$(2)) \
		tb/tdi_scan_shift_tb.sv
	@timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(1)/files.f,tdi_scan_shift_tb,1,$(1)/shift.log,+chains=$(1)/chains.mem); \
	    echo "exit $$?" >> $(1)/shift.log
	@grep -E '^chain' $(1)/shift.log | sort -n -k2 || true
endef

check-scan: $(CHECK_CELLS)
	$(call require,simulate_gates,SCAN)
	$(call scan_shift,$(SCAN_DIR),$(SCAN_NETLISTS))
	$(PYTHON) scripts/scan_shift.py judge $(SCAN_DIR)/trace.log $(SCAN_DIR)/shift.log

# Chain 17 of a small stitched netlist is cut. It must be the only chain that fails.
SCAN_CASE_DIR := $(CHECK_DIR)/scan_case

check-scan-case: $(CHECK_CELLS)
	$(call require,simulate_gates,SCAN)
	$(call scan_shift,$(SCAN_CASE_DIR),tests/cases/scan_chain_cut.v)
	@if $(PYTHON) scripts/scan_shift.py judge $(SCAN_CASE_DIR)/trace.log $(SCAN_CASE_DIR)/shift.log; then \
	    echo "SCAN case NOT CAUGHT"; exit 1; fi
	@test "$$(grep -c '^chain.*FAIL' $(SCAN_CASE_DIR)/shift.log)" -eq 1 && grep -q '^chain 17 .*FAIL' $(SCAN_CASE_DIR)/shift.log \
	    && test "$$(grep -c '^chain.*PASS' $(SCAN_CASE_DIR)/shift.log)" -eq 19 \
	    || { echo "SCAN case NOT CAUGHT as expected: chain 17 alone must fail"; exit 1; }
	@echo "SCAN case caught"

# CHAIN TABLE
# Every chain's length and polarity, from the shift check's trace and run, against the stitching records of
# the slice and of the top (doc/integration.rst takes its table from here). Under make -j the table waits
# for the shift check.
CHAIN_TABLE := $(CHECK_DIR)/chains_$(VARIANT).txt

.PHONY: chains check-chain-table-case
chains: check-scan
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/chain_table.py $(SCAN_DIR)/trace.log $(SCAN_DIR)/shift.log \
	    --slice-chains $(BUILD)/tdi_slice/scan_chains.txt --top-chains $(BUILD)/heather_tdi/$(VARIANT)/scan_chains.txt \
	    --title "Scan chains of revision $(VARIANT)" --output $(CHAIN_TABLE) \
	    > $(CHECK_DIR)/chains_$(VARIANT).log 2>&1; echo "exit $$?" >> $(CHECK_DIR)/chains_$(VARIANT).log
	@grep -vE '^(exit|CHAINS (PASS|FAIL))' $(CHECK_DIR)/chains_$(VARIANT).log
	$(call verdict,CHAINS,$(CHECK_DIR)/chains_$(VARIANT).log)

# The slice's stitching record gives chain 1 a register more than the netlists carry.
CHAIN_CASE := tests/cases/chain_table
CHAIN_CASE_DIR := $(CHECK_DIR)/chain_case

check-chain-table-case:
	@mkdir -p $(CHAIN_CASE_DIR)
	@$(PYTHON) scripts/chain_table.py $(CHAIN_CASE)/trace.log $(CHAIN_CASE)/shift.log \
	    --slice-chains $(CHAIN_CASE)/slice_chains.txt --top-chains $(CHAIN_CASE)/top_chains.txt \
	    --output $(CHAIN_CASE_DIR)/chains.txt > $(CHAIN_CASE_DIR)/chains.log 2>&1; echo "exit $$?" >> $(CHAIN_CASE_DIR)/chains.log
	$(call caught,CHAINS,$(CHAIN_CASE_DIR)/chains.log,^FAIL chain 1: 2654 flops traced in the netlists. 2655 in)

# 16-LANE BENCH
# The bench at 16 lanes, where the pixel takes the block-1 beat's word, and the line-state tests beside it, at
# release 3.0's clk_core period. Sign-off builds its benches at the package's 32 lanes, and its mutants read the
# RTL without an extra bench's defines, so these runs are the simulator's. The first case takes the column mask
# out of the compander's select stage, and the mask test must then fail.
BENCH16_DIR := $(CHECK_DIR)/bench16/$(VARIANT)
BENCH16_CASE_DIR := $(CHECK_DIR)/bench16_case
BENCH16_PERIOD := 0.6666
BENCH16_TESTS := clip mask workload calibration orders
BENCH16_BENCH := tb/tdi_bench_pkg.sv tb/heather_tdi_tb.sv
BENCH16_CASE_PATCH := tests/cases/mask_not_selected.patch
LINE_STATE_TESTS := knee_short_lines knee_sets_all_fields strobe_in_group
LINE_STATE_BENCH := tb/tdi_bench_pkg.sv tb/tdi_line_state_tb.sv

# $(call bench_runs,DIR,RTL_DIR,TOP,BENCH,TESTS,LANES): each run must print its period and lane count
define bench_runs
	@rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/sim_files.py rtl $(1)/files.f --cells $(CHECK_CELLS) --rtl-dir $(2) $(4)
	sed -i '1i +define+TDI_LANES=$(6)' $(1)/files.f
	@for test in $(5); do log=$(1)/$$test.log; \
	    timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/files.f,$(3),1,$$log,+test=$$test +period_ns=$(BENCH16_PERIOD)); \
	    echo "exit $$?" >> $$log; \
	    if grep -qE 'clk_core $(BENCH16_PERIOD) ns.* lanes $(6)$$' $$log && grep -qx 'BENCH PASS' $$log; \
	    then echo "BENCH$(6) PASS: $$test"; else echo "BENCH$(6) FAIL: $$test, see $$log"; fi >> $$log; \
	done
endef

.PHONY: check-bench16 check-bench16-case check-line-state-case
check-bench16: $(CHECK_CELLS)
	$(call require,simulate,BENCH16)
	$(call bench_runs,$(BENCH16_DIR)/bench,rtl,heather_tdi_tb,$(BENCH16_BENCH),$(BENCH16_TESTS),16)
	$(call bench_runs,$(BENCH16_DIR)/line_state,rtl,tdi_line_state_tb,$(LINE_STATE_BENCH),$(LINE_STATE_TESTS),16)
	$(call verdict,BENCH16,$(BENCH16_DIR)/bench/*.log $(BENCH16_DIR)/line_state/*.log)

check-bench16-case: $(CHECK_CELLS)
	$(call require,simulate,BENCH16)
	@rm -rf $(BENCH16_CASE_DIR)/rtl && mkdir -p $(BENCH16_CASE_DIR) && cp -r rtl $(BENCH16_CASE_DIR)/rtl
	patch -s -p1 -d $(BENCH16_CASE_DIR) < $(BENCH16_CASE_PATCH)
	$(call bench_runs,$(BENCH16_CASE_DIR)/run,$(BENCH16_CASE_DIR)/rtl,heather_tdi_tb,$(BENCH16_BENCH),mask,16)
	@grep -q 'lanes 16' $(BENCH16_CASE_DIR)/run/mask.log && grep -qx 'BENCH FAIL' $(BENCH16_CASE_DIR)/run/mask.log \
	    && grep -q 'word mismatch' $(BENCH16_CASE_DIR)/run/mask.log \
	    && echo "BENCH16 case caught: without the mask in the select stage the 16-lane mask test fails" \
	    || { echo "BENCH16 case NOT CAUGHT: see $(BENCH16_CASE_DIR)/run/mask.log"; exit 1; }

# Each line-state case puts one fault back into a copy of rtl/, and its test must then fail at 32 and 16 lanes
# with the named error: the knee set of the next line in lines of 9 and 10 cycles, and the second strobe after a
# strobe inside a long header group raising status_line_error later than other second strobes.
LINE_STATE_CASE_DIR := $(CHECK_DIR)/line_state_case
KNEE_SET_ERROR := ^BENCH ERROR .* line [0-9]+ of (9|10) cycles, word [0-9]+: pixel [0-9]+ where
STROBE_IN_GROUP_ERROR := ^BENCH ERROR .* status_line_error rose [0-9]+ cycles after the second strobe of cycle

# $(call line_state_case,NAME,PATCH,TEST,PATTERN)
define line_state_case
	@rm -rf $(LINE_STATE_CASE_DIR)/$(1) && mkdir -p $(LINE_STATE_CASE_DIR)/$(1) && cp -r rtl $(LINE_STATE_CASE_DIR)/$(1)/rtl
	patch -s -p1 -d $(LINE_STATE_CASE_DIR)/$(1) < $(2)
	$(call bench_runs,$(LINE_STATE_CASE_DIR)/$(1)/lanes32,$(LINE_STATE_CASE_DIR)/$(1)/rtl,tdi_line_state_tb,$(LINE_STATE_BENCH),$(3),32)
	$(call bench_runs,$(LINE_STATE_CASE_DIR)/$(1)/lanes16,$(LINE_STATE_CASE_DIR)/$(1)/rtl,tdi_line_state_tb,$(LINE_STATE_BENCH),$(3),16)
	@for lanes in 32 16; do log=$(LINE_STATE_CASE_DIR)/$(1)/lanes$$lanes/$(3).log; \
	    grep -q "lanes $$lanes$$" $$log && grep -qx 'BENCH FAIL' $$log && grep -qE '$(4)' $$log \
	    && echo "LINE_STATE case caught: $(1) fails $(3) at $$lanes lanes" \
	    || { echo "LINE_STATE case NOT CAUGHT: $(1) at $$lanes lanes, see $$log"; exit 1; }; \
	done
endef

check-line-state-case: $(CHECK_CELLS)
	$(call require,simulate,LINE_STATE)
	$(call line_state_case,knee_set,tests/cases/knee_set_of_next_line.patch,knee_short_lines,$(KNEE_SET_ERROR))
	$(call line_state_case,strobe_in_group,tests/cases/strobe_taken_in_group.patch,strobe_in_group,$(STROBE_IN_GROUP_ERROR))

# FLAT TIMING
# Both levels' final netlists and extracted parasitics, linked as one design, in each mode at SS and FF.
# Every corner runs in a session of its own, as sign-off does. The script puts the corner in for {corner}.
# Each run names the register that each clock's port budgets count from (REFERENCE lines) and leaves a
# table of the boundary paths beside its log.
FLAT_DIR           := $(CHECK_DIR)/flat/$(VARIANT)
FLAT_TOP_NETLIST   ?= $(BUILD)/heather_tdi/$(VARIANT)/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/tdi_slice/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/heather_tdi/$(VARIANT)/routed_timing_{corner}.spef
FLAT_SLICE_SPEF    ?= $(BUILD)/tdi_slice/routed_timing_{corner}.spef
FLAT_SLICE_LIB     ?= $(BUILD)/tdi_slice/views/tdi_slice_{corner}.lib
FLAT_MODES         := func shift
FLAT_CORNERS       := SS FF

# $(call flat_runs,KIND,DIR): every mode and corner of one kind, with its log, table and constraints in DIR
define flat_runs
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(2)/$$mode-$$corner.log; \
	    ( FLAT_KIND=$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/heather_tdi_$$mode.sdc \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	      FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SLICE_LIB=$(FLAT_SLICE_LIB) \
	      FLAT_TABLE=$(2)/$$mode-$$corner.tsv \
	      timeout $(CHECK_TIMEOUT) $(call layout_script,scripts/flat_timing.tcl,$$log) ) > /dev/null; \
	    echo "exit $$?" >> $$log; \
	done; done
endef

.PHONY: flat-compare flat-compare-case

check-flat check-flat-case flat-compare: NUM_CORES := $(CHECK_THREADS)

check-flat:
	$(call require,layout_script,FLAT_TIMING)
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(call flat_runs,flat,$(FLAT_DIR))
	$(call verdict,FLAT_TIMING,$(FLAT_DIR)/*.log)

# The synthesized netlists, without parasitics, under an extra 700 ps of setup uncertainty on clk_core.
FLAT_CASE_DIR := $(CHECK_DIR)/flat_case

check-flat-case:
	$(call require,layout_script,FLAT_TIMING)
	@rm -rf $(FLAT_CASE_DIR) && mkdir -p $(FLAT_CASE_DIR)
	@( FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC="constraints/heather_tdi_func.sdc tests/cases/flat_timing_uncertainty.sdc" \
	   FLAT_TOP_NETLIST=$(BUILD)/heather_tdi/$(VARIANT)/synth.v FLAT_SLICE_NETLIST=$(BUILD)/tdi_slice/synth.v \
	   FLAT_TOP_SPEF=none FLAT_SLICE_SPEF=none FLAT_TABLE=$(FLAT_CASE_DIR)/run.tsv \
	   timeout $(CHECK_TIMEOUT) $(call layout_script,scripts/flat_timing.tcl,$(FLAT_CASE_DIR)/run.log) ) > /dev/null; \
	    echo "exit $$?" >> $(FLAT_CASE_DIR)/run.log
	$(call caught,FLAT_TIMING,$(FLAT_CASE_DIR)/run.log,setup WNS -[0-9])

# BLOCK AGAINST FLAT
# The top's own timing (the block kind: the slice's view of the corner in place of its netlist, the top's
# parasitics alone) beside the flat run, and every boundary path whose slack differs by more than 2 ps
# between the two. The comparison is a report: it fails only where a table is missing or cut off, and the
# runs' own verdicts are left to check-flat.
FLAT_COMPARE_DIR := $(CHECK_DIR)/flat_compare/$(VARIANT)
FLAT_CASES       := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

flat-compare:
	$(call require,layout_script,FLAT_TIMING)
	@rm -rf $(FLAT_COMPARE_DIR) && mkdir -p $(FLAT_COMPARE_DIR)/block $(FLAT_COMPARE_DIR)/flat
	$(call flat_runs,block,$(FLAT_COMPARE_DIR)/block)
	$(call flat_runs,flat,$(FLAT_COMPARE_DIR)/flat)
	@grep -h '^REFERENCE' $(foreach case,$(FLAT_CASES),$(FLAT_COMPARE_DIR)/block/$(case).log $(FLAT_COMPARE_DIR)/flat/$(case).log) || true
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/boundary_compare.py $(FLAT_COMPARE_DIR)/block $(FLAT_COMPARE_DIR)/flat \
	    $(FLAT_CASES) > $(FLAT_COMPARE_DIR)/compare.log 2>&1; status=$$?; \
	    grep -E '^(CASE|  reference|  moved|    )' $(FLAT_COMPARE_DIR)/compare.log; tail -1 $(FLAT_COMPARE_DIR)/compare.log; \
	    echo "listing: $(FLAT_COMPARE_DIR)/compare.log"; exit $$status

# Two tables of a few rows from a flat run: the whole pair must pass and list its moves, and the same flat
# table cut off in a row must fail.
FLAT_COMPARE_CASE_DIR := $(CHECK_DIR)/flat_compare_case

flat-compare-case:
	@rm -rf $(FLAT_COMPARE_CASE_DIR) && mkdir -p $(FLAT_COMPARE_CASE_DIR)
	$(PYTHON) scripts/boundary_compare.py tests/cases/boundary_compare/block tests/cases/boundary_compare/flat func-SS \
	    > $(FLAT_COMPARE_CASE_DIR)/whole.log
	@grep -q 'BOUNDARY PASS func-SS: [1-9]' $(FLAT_COMPARE_CASE_DIR)/whole.log || \
	    { echo "BOUNDARY case NOT CAUGHT: the whole pair lists no move"; exit 1; }
	@$(PYTHON) scripts/boundary_compare.py tests/cases/boundary_compare/block tests/cases/boundary_compare/cut func-SS \
	    > $(FLAT_COMPARE_CASE_DIR)/cut.log 2>&1; echo "exit $$?" >> $(FLAT_COMPARE_CASE_DIR)/cut.log
	$(call caught,BOUNDARY,$(FLAT_COMPARE_CASE_DIR)/cut.log,cut off)

# RESERVED M7 TRACKS
# Both revisions' abstracts of the top, against the technology LEF's M7 grid.
ABSTRACT_LEFS ?= $(foreach revision,a b,$(BUILD)/heather_tdi/$(revision)/views/heather_tdi.lef)

check-abstract:
	timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_abstract_m7.py $(ABSTRACT_LEFS)

# One obstruction over the whole M7 layer blocks all 128 reserved tracks. The free case must pass.
check-abstract-case:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_abstract_m7.py tests/cases/abstract_m7_free.lef
	@$(PYTHON) scripts/check_abstract_m7.py tests/cases/abstract_m7_blocked.lef > $(CHECK_DIR)/abstract_case.log; \
	    echo "exit $$?" >> $(CHECK_DIR)/abstract_case.log
	$(call caught,ABSTRACT_M7,$(CHECK_DIR)/abstract_case.log,128 of 128 reserved tracks blocked)

# MACRO POWER
# Sign-off's IR drop takes each macro's power from its Liberty at the workload's activity. The drop
# covers the requirements only where every macro is analyzed at no less than 1.5 mW (1R1W) and 2.5 mW
# (256x64). The register files are counted in the slice's run and the calibration macros in the top's.
MACRO_POWER_TABLES ?= $(BUILD)/signoff/$(SLICE_LEVEL)/power/instances.tsv \
	$(BUILD)/signoff/$(TOP_LEVEL)-$(VARIANT)/power/instances.tsv
MACRO_POWER_EXPECT := --expect fakeregfile_128x64=36 --expect fakeram_256x64=4

check-macro-power:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_macro_power.py $(MACRO_POWER_TABLES) $(MACRO_POWER_EXPECT)

# One register file of the small table stands at 1.49 mW.
check-macro-power-case:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_macro_power.py tests/cases/macro_power_low.tsv \
	    --expect fakeregfile_128x64=2 --expect fakeram_256x64=1 > $(CHECK_DIR)/macro_power_case.log; \
	    echo "exit $$?" >> $(CHECK_DIR)/macro_power_case.log
	$(call caught,MACRO_POWER,$(CHECK_DIR)/macro_power_case.log,1 of 2 fakeregfile_128x64 instances under 1.5 mW)

# DROP ANALYSIS
# The project's own static drop analysis (flow/scripts/ir_drop.tcl), beside sign-off's ir. The top is fed
# at the bump model's points on its M9 straps (scripts/bump_sources.py, the same points as sign-off's
# [power] sources). The analyzer joins all pin shapes of one instance to one node, so a slice instance
# would tie its supply pins together. Each slice is therefore replaced in a copy of the top's DEF by one
# placeholder instance a piece of its M6 supply pins, cut at its own M5-M6 vias, with the slice's M5
# straps and those vias copied in from its final DEF (scripts/slice_pin_loads.py). Each piece draws the
# power of the slice's instances that it feeds, from the slice's sign-off run, and an equal split of the
# same power runs beside it; both must pass. The slice is fed over its M6 pins.
# Each level runs with the power of its own sign-off run and with the requirements' macro power (1.5 mW a
# register file, 2.5 mW a calibration RAM). The limits are the levels' shares of the 3% a rail, and the
# worst drops of the two levels must add up to no more than 3% (scripts/ir_sum.py).
# Each analysis runs in OpenROAD, whose drop analysis sign-off's ir uses too. With one pin a placeholder the
# router's own analyzer reads the same inputs, and the sign-off power run and the early run go through it as
# well; every run must pass (runs/heather_tdi_ir.rst).
IR_DIR        := $(CHECK_DIR)/ir/$(VARIANT)
IR_PLATFORM   := $(FLOW_HOME)/platforms/asap7
IR_CELL_LEFS  := $(IR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(IR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
IR_TOP_LEFS    = $(IR_CELL_LEFS) $(IR_PLATFORM)/lef/fakeram_256x64.lef $(1)/tdi_slice_loads.lef
IR_SLICE_LEFS := $(IR_CELL_LEFS) $(IR_PLATFORM)/lef/fakeregfile_128x64.lef
IR_SLICE_RUN   = $(BUILD)/signoff/$(SLICE_LEVEL)
IR_TOP_RUN     = $(BUILD)/signoff/$(TOP_LEVEL)-$(VARIANT)
IR_TOP_DEF    ?= $(BUILD)/heather_tdi/$(VARIANT)/final.def
IR_SLICE_DEF  ?= $(BUILD)/tdi_slice/final.def
IR_SLICE_LEF  ?= $(BUILD)/tdi_slice/views/tdi_slice.lef
IR_TOP_LIMIT  := 2.47
IR_SLICE_LIMIT := 0.53
IR_SUM_LIMIT  := 3
# Leave IR_MESH empty to see the pins alone, without the slice's M5 straps (runs/heather_tdi_ir.rst).
IR_MESH       ?= --mesh
# The early analysis, on the top's floorplan, knows no workload yet: each slice draws a round figure above
# its sign-off power (176.8 mW in the first full pass), split equally over its vias, and each calibration
# RAM the requirements' 2.5 mW.
IR_EARLY_SLICE_MW := 190

check-ir check-ir-case check-ir-early: NUM_CORES := $(CHECK_THREADS)

# $(call ir_bumps,DIR,DEF): the bump points of a top layout
define ir_bumps
	@mkdir -p $(1)
	$(PYTHON) scripts/bump_sources.py $(2) --toml $(1)/bumps.toml --tcl $(1)/bumps.tcl
endef

# $(call ir_loads,DIR,DEF,POWER): the top's DEF with each slice's current drawn at its pin pieces
define ir_loads
	$(PYTHON) scripts/slice_pin_loads.py $(IR_SLICE_LEF) $(IR_SLICE_DEF) $(2) --lefs $(IR_SLICE_LEFS) \
		$(IR_MESH) $(3) --out $(1)
endef

# $(call ir_run,LOG,LEFS,DEF,POWER,MASTER_MW,SOURCES,LIMIT,SCALE[,LOADS[,ENGINE]]): OpenROAD unless ENGINE is given
define ir_run
	@( IR_LEFS="$(2)" IR_DEF=$(3) IR_POWER=$(4) IR_MASTER_MW="$(5)" IR_SOURCES=$(6) IR_NETS="VDD VSS" \
	   IR_VOLTS=0.7 IR_LIMIT_PCT=$(7) IR_OUT=$(basename $(1)) IR_RC=$(IR_PLATFORM)/setRC.tcl IR_SCALE=$(8) \
	   IR_LOADS="$(9)" \
	   timeout $(CHECK_TIMEOUT) $(or $(10),$(OPENROAD)) -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/ir_drop.tcl \
	   > $(1) 2>&1 ); echo "exit $$?" >> $(1)
endef

# $(call ir_sum,LOG,TOP_LOG,SLICE_LOG)
define ir_sum
	@$(PYTHON) scripts/ir_sum.py $(2) $(3) --limit $(IR_SUM_LIMIT) > $(1) 2>&1; echo "exit $$?" >> $(1)
endef

# The slices' power goes to the pieces, so the slice instances themselves draw none.
check-ir:
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@for file in $(IR_TOP_DEF) $(IR_SLICE_DEF) $(IR_SLICE_LEF) $(IR_SLICE_RUN)/power/instances.tsv \
	    $(IR_TOP_RUN)/power/instances.tsv; do test -f $$file || { echo "IR FAIL: $$file is missing"; exit 1; }; done
	$(call ir_bumps,$(IR_DIR),$(IR_TOP_DEF))
	@cmp -s $(IR_DIR)/bumps.toml signoff/heather_tdi_bumps_$(VARIANT).toml || \
	    { echo "IR FAIL: signoff/heather_tdi_bumps_$(VARIANT).toml differs from the points of $(IR_TOP_DEF)"; exit 1; }
	$(call ir_loads,$(IR_DIR),$(IR_TOP_DEF),--table $(IR_SLICE_RUN)/power/instances.tsv --required fakeregfile_128x64=1.5)
	$(call ir_run,$(IR_DIR)/top_signoff.log,$(call IR_TOP_LEFS,$(IR_DIR)),$(IR_DIR)/top_loads.def,$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice 0,$(IR_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0,$(IR_DIR)/loads_instances.tsv)
	$(call ir_run,$(IR_DIR)/top_required.log,$(call IR_TOP_LEFS,$(IR_DIR)),$(IR_DIR)/top_loads.def,$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice 0 fakeram_256x64 2.5,$(IR_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0,$(IR_DIR)/loads_required.tsv)
	$(call ir_run,$(IR_DIR)/top_equal.log,$(call IR_TOP_LEFS,$(IR_DIR)),$(IR_DIR)/top_loads.def,$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice 0,$(IR_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0,$(IR_DIR)/loads_equal.tsv)
	$(call ir_run,$(IR_DIR)/slice_signoff.log,$(IR_SLICE_LEFS),$(IR_SLICE_DEF),$(IR_SLICE_RUN)/power/instances.tsv,,pins,$(IR_SLICE_LIMIT),1.0)
	$(call ir_run,$(IR_DIR)/slice_required.log,$(IR_SLICE_LEFS),$(IR_SLICE_DEF),$(IR_SLICE_RUN)/power/instances.tsv,\
		fakeregfile_128x64 1.5,pins,$(IR_SLICE_LIMIT),1.0)
	$(call ir_run,$(IR_DIR)/top_signoff_router.log,$(call IR_TOP_LEFS,$(IR_DIR)),$(IR_DIR)/top_loads.def,$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice 0,$(IR_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0,$(IR_DIR)/loads_instances.tsv,$(drop_engine))
	$(call ir_run,$(IR_DIR)/slice_signoff_router.log,$(IR_SLICE_LEFS),$(IR_SLICE_DEF),$(IR_SLICE_RUN)/power/instances.tsv,,pins,$(IR_SLICE_LIMIT),1.0,,$(drop_engine))
	$(call ir_sum,$(IR_DIR)/sum_signoff.log,$(IR_DIR)/top_signoff.log,$(IR_DIR)/slice_signoff.log)
	$(call ir_sum,$(IR_DIR)/sum_required.log,$(IR_DIR)/top_required.log,$(IR_DIR)/slice_required.log)
	$(call ir_sum,$(IR_DIR)/sum_signoff_router.log,$(IR_DIR)/top_signoff_router.log,$(IR_DIR)/slice_signoff_router.log)
	@for log in $(IR_DIR)/*.log; do grep -E '^IR (VDD|VSS|SUM)' $$log | sed "s|^|$$(basename $$log .log): |"; done
	$(call verdict,IR,$(IR_DIR)/*.log)

# Two bad inputs. The worst drops of two small logs, top over its share, add up to more than 3%; the sum
# cannot pass 3% while both levels keep their shares, so the case has the top over its share as well.
# Then the top analysis with every instance's power tripled must fail its limit.
IR_CASE_DIR := $(CHECK_DIR)/ir_case

check-ir-case:
	@rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)
	$(call ir_sum,$(IR_CASE_DIR)/sum.log,tests/cases/ir_sum_top.log,tests/cases/ir_sum_slice.log)
	@cat $(IR_CASE_DIR)/sum.log
	$(call caught,IR,$(IR_CASE_DIR)/sum.log,IR FAIL: VSS top over 2.47 %. sum over 3 %)
	$(call ir_bumps,$(IR_CASE_DIR),$(IR_TOP_DEF))
	$(call ir_loads,$(IR_CASE_DIR),$(IR_TOP_DEF),--table $(IR_SLICE_RUN)/power/instances.tsv)
	$(call ir_run,$(IR_CASE_DIR)/run.log,$(call IR_TOP_LEFS,$(IR_CASE_DIR)),$(IR_CASE_DIR)/top_loads.def,$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice 0,$(IR_CASE_DIR)/bumps.tcl,$(IR_TOP_LIMIT),3.0,$(IR_CASE_DIR)/loads_instances.tsv)
	$(call caught,IR,$(IR_CASE_DIR)/run.log,over 2.47 %)

# The early analysis of the plan (design review R8): the top's floorplan grid, fed at the bump points,
# with the slices and RAMs alone drawing current.
IR_EARLY_DIR := $(CHECK_DIR)/ir_early/$(VARIANT)
IR_EARLY_DEF ?= $(BUILD)/heather_tdi/$(VARIANT)/floorplan.def

check-ir-early:
	@rm -rf $(IR_EARLY_DIR) && mkdir -p $(IR_EARLY_DIR)
	$(call ir_bumps,$(IR_EARLY_DIR),$(IR_EARLY_DEF))
	$(call ir_loads,$(IR_EARLY_DIR),$(IR_EARLY_DEF),--equal-mw $(IR_EARLY_SLICE_MW))
	$(call ir_run,$(IR_EARLY_DIR)/run.log,$(call IR_TOP_LEFS,$(IR_EARLY_DIR)),$(IR_EARLY_DIR)/top_loads.def,none,\
		tdi_slice 0 fakeram_256x64 2.5,$(IR_EARLY_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0,$(IR_EARLY_DIR)/loads_equal.tsv)
	$(call ir_run,$(IR_EARLY_DIR)/run_router.log,$(call IR_TOP_LEFS,$(IR_EARLY_DIR)),$(IR_EARLY_DIR)/top_loads.def,none,\
		tdi_slice 0 fakeram_256x64 2.5,$(IR_EARLY_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0,$(IR_EARLY_DIR)/loads_equal.tsv,$(drop_engine))
	@grep -H '^IR [VD]' $(IR_EARLY_DIR)/run.log $(IR_EARLY_DIR)/run_router.log
	$(call verdict,IR,$(IR_EARLY_DIR)/run.log $(IR_EARLY_DIR)/run_router.log)

# The top's drop with the slice abstract as it is, which puts each slice's current at the middle of each
# of its M6 supply pins, as sign-off's ir does: fed at the bump points, and fed over the M9 pins. These are
# figures for the record of the stand-in, not a check; each run's lines are printed.
IR_LUMPED_DIR := $(CHECK_DIR)/ir_lumped/$(VARIANT)

IR_LUMPED_LEFS = $(IR_CELL_LEFS) $(IR_PLATFORM)/lef/fakeram_256x64.lef $(IR_SLICE_LEF)

ir-lumped:
	@rm -rf $(IR_LUMPED_DIR) && mkdir -p $(IR_LUMPED_DIR)
	$(call ir_bumps,$(IR_LUMPED_DIR),$(IR_TOP_DEF))
	$(PYTHON) scripts/block_power.py $(IR_SLICE_RUN)/report.json $(IR_SLICE_RUN)/power/instances.tsv \
		> $(IR_LUMPED_DIR)/slice_signoff_mw.txt
	$(call ir_run,$(IR_LUMPED_DIR)/bumps.log,$(IR_LUMPED_LEFS),$(IR_TOP_DEF),$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice $$(cat $(IR_LUMPED_DIR)/slice_signoff_mw.txt),$(IR_LUMPED_DIR)/bumps.tcl,$(IR_TOP_LIMIT),1.0)
	$(call ir_run,$(IR_LUMPED_DIR)/pins.log,$(IR_LUMPED_LEFS),$(IR_TOP_DEF),$(IR_TOP_RUN)/power/instances.tsv,\
		tdi_slice $$(cat $(IR_LUMPED_DIR)/slice_signoff_mw.txt),pins,$(IR_TOP_LIMIT),1.0)
	@for log in $(IR_LUMPED_DIR)/bumps.log $(IR_LUMPED_DIR)/pins.log; do echo "$$log:"; \
	    grep -E '^IR (VDD|VSS)' $$log || { echo "IR lumped: $$log has no result"; exit 1; }; done

# The top's equivalence accepts only the x places that its record explains (TOP_EQUIV_X_PLACES). A
# reference with one more finding, an undriven net, must fail.
EQUIV_CASE_LOG := $(CHECK_DIR)/equiv_findings_case.log

check-equiv-findings-case:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) tools/equiv_findings.py tests/cases/equiv_findings_unexplained.txt \
	    $(addprefix --allow ,$(TOP_EQUIV_X_PLACES)) > $(EQUIV_CASE_LOG) 2>&1; echo "exit $$?" >> $(EQUIV_CASE_LOG)
	@cat $(EQUIV_CASE_LOG)
	$(call caught,EQUIV FINDINGS,$(EQUIV_CASE_LOG),FAIL unexplained: undriven)
