# WIRING AGAINST RELEASE 2.0
# Every net of the ECO slice's DEF is compared with release 2.0's as a set of shapes, so that a new text order
# is no difference. A net whose pins did not change keeps every shape, special nets included. A listed net
# keeps its old shapes (gains), loses only old ones (loses), or is routed again after losing pins (rewired,
# a spare group's tie net). Added and removed shapes stay on V1 to M4, and new ones out of the 0.6 um bands
# at the north and south edges. M1 changes only by the lower enclosures of V1 vias, which are counted as M1
# shapes, as sign-off counts them. The table of shapes and wire by net and layer goes into the ECO's record.
ECO_CHECK_DIR    ?= $(BUILD)/checks_eco
ECO_CASE_DIR     ?= $(BUILD)/cases_eco
WIRING_OLD_DEF   ?= $(BUILD)/tdi_slice/final.def
WIRING_ECO_DEF   ?= $(BUILD)/eco/tdi_slice/final.def
WIRING_ECO_NETS  ?= $(BUILD)/eco/tdi_slice/eco_nets.tsv
WIRING_TECH_LEF  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
WIRING_EDGE_BAND := 0.6
WIRING_CHECK_DIR := $(ECO_CHECK_DIR)/wiring
WIRING_CASE_DIR  := $(ECO_CASE_DIR)/wiring

.PHONY: check-wiring-eco check-wiring-eco-case wiring-upper-eco

# $(call wiring_check,LOG,OLD_DEF,ECO_DEF,NETS[,OPTIONS])
define wiring_check
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/compare_wiring.py $(2) $(3) --nets $(4) --lef $(WIRING_TECH_LEF) \
	    --band $(WIRING_EDGE_BAND) $(5) > $(1) 2>&1; echo "exit $$?" >> $(1)
	@grep -vE '^(exit|WIRING (PASS|FAIL))' $(1) || true
endef

check-wiring-eco:
	$(call wiring_check,$(WIRING_CHECK_DIR)/wiring.log,$(WIRING_OLD_DEF),$(WIRING_ECO_DEF),$(WIRING_ECO_NETS),\
		--table $(WIRING_CHECK_DIR)/wiring_by_layer.tsv)
	$(call verdict,WIRING,$(WIRING_CHECK_DIR)/wiring.log)

# Shapes above M4 of every old net that the ECO touches, in release 2.0's DEF. WIRING_UPPER_NETS names other
# nets instead of the ECO's list.
WIRING_UPPER_NETS ?=

wiring-upper-eco:
	@mkdir -p $(WIRING_CHECK_DIR)
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/compare_wiring.py $(WIRING_OLD_DEF) --lef $(WIRING_TECH_LEF) \
	    $(if $(strip $(WIRING_UPPER_NETS)),--list-upper $(WIRING_UPPER_NETS),--list-upper --nets $(WIRING_ECO_NETS)) \
	    > $(WIRING_CHECK_DIR)/upper.txt 2>&1; echo "exit $$?" >> $(WIRING_CHECK_DIR)/upper.txt
	@grep -vE '^(exit|UPPER (PASS|FAIL))' $(WIRING_CHECK_DIR)/upper.txt || true
	$(call verdict,UPPER,$(WIRING_CHECK_DIR)/upper.txt)

# BAD WIRING
# A hand-made ECO on a copy of release 2.0's DEF must pass: a branch on a gaining net and one of its old wires
# written in two pieces, a via taken off a tie net and one of its wires cut short, a new net on M2, and some
# held nets and two supply stripes written in another order. Each copy below adds one fault to it, and must
# fail on that fault alone. The M1 wire of the new net fails where its V1 vias' enclosures pass. In the last
# one the tie net is listed as rewired and gains an M5 wire.
# $(call wiring_case,CASE,PATTERN)
define wiring_case
	$(PYTHON) tests/cases/wiring/make_case.py --def $(WIRING_OLD_DEF) --case $(1) --out $(WIRING_CASE_DIR)/$(1).def \
	    --nets-out $(WIRING_CASE_DIR)/$(1)_nets.tsv > $(WIRING_CASE_DIR)/$(1)_damage.txt
	@cat $(WIRING_CASE_DIR)/$(1)_damage.txt
	$(call wiring_check,$(WIRING_CASE_DIR)/$(1).log,$(WIRING_OLD_DEF),$(WIRING_CASE_DIR)/$(1).def,$(WIRING_CASE_DIR)/$(1)_nets.tsv)
	@subject=$$(sed -n 's/^damaged: //p' $(WIRING_CASE_DIR)/$(1)_damage.txt); \
	    others=$$(grep '^FAIL ' $(WIRING_CASE_DIR)/$(1).log | grep -vF "FAIL $$subject "); \
	    if [ -z "$$subject" ] || [ -n "$$others" ]; then \
	        echo "WIRING case $(1) NOT CAUGHT alone: failures beyond $$subject"; exit 1; fi
	$(call caught,WIRING,$(WIRING_CASE_DIR)/$(1).log,$(2))
	@rm -f $(WIRING_CASE_DIR)/$(1).def
endef

check-wiring-eco-case:
	@rm -rf $(WIRING_CASE_DIR) && mkdir -p $(WIRING_CASE_DIR)
	$(PYTHON) tests/cases/wiring/make_case.py --def $(WIRING_OLD_DEF) --case good --out $(WIRING_CASE_DIR)/good.def \
	    --nets-out $(WIRING_CASE_DIR)/good_nets.tsv
	$(call wiring_check,$(WIRING_CASE_DIR)/good.log,$(WIRING_OLD_DEF),$(WIRING_CASE_DIR)/good.def,$(WIRING_CASE_DIR)/good_nets.tsv)
	$(call verdict,WIRING,$(WIRING_CASE_DIR)/good.log)
	@grep -q '^changed net _[0-9]*_ (gains 1 pin): added M1 1, V1 1, M2 1 (0.108 um), V2 1, M3 1 (0.270 um); removed none' \
	    $(WIRING_CASE_DIR)/good.log || { echo "WIRING case NOT CAUGHT: the gaining net's branch is not reported"; exit 1; }
	@grep -q '^changed net _[0-9]*_ (gains .*; 1 old wire drawn again in pieces$$' $(WIRING_CASE_DIR)/good.log \
	    && grep -q '^changed net spare_nc1_low (loses 2 pins): added none; removed M1 1, V1 1, M3 1 (.*); 1 old wire shortened$$' \
	    $(WIRING_CASE_DIR)/good.log || { echo "WIRING case NOT CAUGHT: a split or shortened old wire is not reported"; exit 1; }
	@grep -q '^M1 enclosures of vias: 3 added, 1 removed, on 3 nets; by place alone 3 new and 1 gone, on 3 nets$$' \
	    $(WIRING_CASE_DIR)/good.log || { echo "WIRING case NOT CAUGHT: the V1 vias' M1 enclosures are not counted"; exit 1; }
	@rm -f $(WIRING_CASE_DIR)/good.def
	$(call wiring_case,moved,^FAIL rerouted: net \S+ has no changed pin.* 1 removed \(M3 1\))
	$(call wiring_case,gains_lost,^FAIL gains: net \S+ lost 1 old shape \(M3 1\))
	$(call wiring_case,upper_layer,^FAIL layer: net eco_case_flag_n adds 1 shape on M5 1)
	$(call wiring_case,m1_wire,^FAIL layer: net eco_case_flag_n adds 1 shape on M1 1, outside .*first: M1 wire)
	$(call wiring_case,edge_band,^FAIL edge band: net eco_case_flag_n adds M2 wire .* south edge)
	$(call wiring_case,rewired_upper,^FAIL layer: net spare_nc1_low adds 1 shape on M5 1)
	$(call wiring_check,$(WIRING_CASE_DIR)/no_list.log,$(WIRING_OLD_DEF),$(WIRING_OLD_DEF),$(WIRING_CASE_DIR)/missing_nets.tsv)
	$(call caught,WIRING,$(WIRING_CASE_DIR)/no_list.log,^WIRING FAIL: cannot read .*missing_nets.tsv)
