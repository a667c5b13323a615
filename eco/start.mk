# START OF THE ECO
# The ECO draws metal on release 2.0's routed slice, which make rebuilds rather than keeps. Before the stage
# runs, the rebuilt database is compared with the record of what release 2.0 handed over: the DEF, netlist
# and database by checksum, and the GDS by checksum or, where only its time stamps differ, layer by layer.
ECO_CHECK_DIR     ?= $(BUILD)/checks_eco
ECO_CASE_DIR      ?= $(BUILD)/cases_eco
ECO_START_DEF     ?= $(BUILD)/tdi_slice/final.def
ECO_START_NETLIST ?= $(BUILD)/tdi_slice/final.v
ECO_START_ODB     ?= $(BUILD)/tdi_slice/final.odb
ECO_START_GDS     ?= $(BUILD)/tdi_slice/final.gds
ECO_START_RECORD  := eco/release_2_0_handoff.txt
ECO_START_LYT     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
START_CHECK_DIR   := $(ECO_CHECK_DIR)/start
START_CASE_DIR    := $(ECO_CASE_DIR)/start

# The ECO stage depends on this file, which only a passing comparison leaves.
ECO_START_PASS := $(START_CHECK_DIR)/start.pass

.PHONY: eco-start-check eco-start-check-case eco-start-record

# $(call start_check,LOG,DEF,NETLIST,ODB,GDS)
define start_check
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/handoff_record.py check $(ECO_START_RECORD) --def $(2) --netlist $(3) \
	    --odb $(4) --gds $(5) --lyt $(ECO_START_LYT) > $(1) 2>&1; echo "exit $$?" >> $(1)
	@grep -vE '^(exit|START (PASS|FAIL))' $(1) || true
endef

define start_run
	@rm -f $(ECO_START_PASS)
	$(call start_check,$(START_CHECK_DIR)/start.log,$(ECO_START_DEF),$(ECO_START_NETLIST),$(ECO_START_ODB),$(ECO_START_GDS))
	$(call verdict,START,$(START_CHECK_DIR)/start.log)
	@touch $(ECO_START_PASS)
endef

eco-start-check:
	$(start_run)

$(ECO_START_PASS): $(ECO_START_DEF) $(ECO_START_NETLIST) $(ECO_START_ODB) $(ECO_START_GDS) $(ECO_START_RECORD) \
		scripts/handoff_record.py
	$(start_run)

# RECORD OF RELEASE 2.0'S HAND-OFF
# Written from the build folder of a clean-checkout make signoff of release 2.0 and committed. It is never
# rewritten from the build that the ECO starts from.
eco-start-record:
	@test -n "$(RELEASE_2_0_BUILD)" || { echo "START FAIL: give RELEASE_2_0_BUILD, release 2.0's build folder"; exit 1; }
	$(PYTHON) scripts/handoff_record.py write $(RELEASE_2_0_BUILD) $(ECO_START_RECORD) --lyt $(ECO_START_LYT)

# BAD STARTS
# Copies of the start, each with one change, must fail on that item alone: one spare flop moved by a site, one
# M2 shape of the GDS moved, and a GDS that is missing. The GDS written again without a change has other time
# stamps and order, and must pass layer by layer.
START_CASE_COMPONENT := spare_nc0_dff0
START_CASE_LAYER     := 20/0

# $(call start_alone,LOG,ITEM): every failing line of the case names ITEM
define start_alone
	@others=$$(grep '^FAIL ' $(1) | grep -vF 'FAIL $(2)'); \
	    if [ -n "$$others" ]; then echo "START case NOT CAUGHT alone: $$others"; exit 1; fi
endef

eco-start-check-case:
	@rm -rf $(START_CASE_DIR) && mkdir -p $(START_CASE_DIR)
	awk '!moved && $$1 == "-" && $$2 == "$(START_CASE_COMPONENT)" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; \
	    moved = 1 } { print } END { if (!moved) exit 1 }' $(ECO_START_DEF) > $(START_CASE_DIR)/moved.def
	$(call start_check,$(START_CASE_DIR)/moved.log,$(START_CASE_DIR)/moved.def,$(ECO_START_NETLIST),$(ECO_START_ODB),$(ECO_START_GDS))
	$(call caught,START,$(START_CASE_DIR)/moved.log,^FAIL final.def section COMPONENTS: differs)
	$(call start_alone,$(START_CASE_DIR)/moved.log,final.def)
	@rm -f $(START_CASE_DIR)/moved.def
	$(PYTHON) tests/cases/start/rewrite_gds.py $(ECO_START_GDS) $(START_CASE_DIR)/layer.gds --move $(START_CASE_LAYER)
	$(call start_check,$(START_CASE_DIR)/layer.log,$(ECO_START_DEF),$(ECO_START_NETLIST),$(ECO_START_ODB),$(START_CASE_DIR)/layer.gds)
	$(call caught,START,$(START_CASE_DIR)/layer.log,^FAIL gds layer $(START_CASE_LAYER) M2: .*digest differs)
	$(call start_alone,$(START_CASE_DIR)/layer.log,gds layer $(START_CASE_LAYER) M2)
	@rm -f $(START_CASE_DIR)/layer.gds
	$(call start_check,$(START_CASE_DIR)/missing.log,$(ECO_START_DEF),$(ECO_START_NETLIST),$(ECO_START_ODB),$(START_CASE_DIR)/missing.gds)
	$(call caught,START,$(START_CASE_DIR)/missing.log,^FAIL final.gds: cannot read)
	$(PYTHON) tests/cases/start/rewrite_gds.py $(ECO_START_GDS) $(START_CASE_DIR)/rewritten.gds
	$(call start_check,$(START_CASE_DIR)/rewritten.log,$(ECO_START_DEF),$(ECO_START_NETLIST),$(ECO_START_ODB),$(START_CASE_DIR)/rewritten.gds)
	@grep -q '^note final.gds: .* compared layer by layer' $(START_CASE_DIR)/rewritten.log \
	    || { echo "START case NOT CAUGHT: the rewritten GDS was not compared layer by layer"; exit 1; }
	$(call verdict,START,$(START_CASE_DIR)/rewritten.log)
	@rm -f $(START_CASE_DIR)/rewritten.gds
