GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

# SYNTHESIS
# $(call synthesize,TOP,SDC,OUT_DIR,SOURCES)
synthesize = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	$(GATESYN) --run-record $(3)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) \
	> $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }

# LAYOUT FLOW
# DFFHQx4 has no scan twin, and the platform sets this list itself, so it goes on the command line.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call layout_flow,CONFIG,WORK_HOME,NETLIST,TARGETS)
# The targets run one after the other, also under make -j: the flow's own rules do not order its stages,
# and a later stage started beside an earlier one finds no database to read.
layout_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(3)) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PROJECT_DIR=$(CURDIR) $(4)

# $(call layout_script,SCRIPT,LOG): one session of the router's shell, with the inputs in the environment
layout_script = $(LAYPNR) -no_init -no_splash -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# DROP ANALYSIS
# The router's own drop analyzer, run on the same script as OpenROAD's; the caller reads the exit status.
drop_engine = $(LAYPNR)

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder of the level with the netlist, reference and hints one folder below.
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# $(call equivalence_job,TOP,SOURCES,LEVEL_DIR,CLOCKS,MACRO_LIBS,GOLDEN_X,EXTRA_KEYS): synth.v of LEVEL_DIR
# against the RTL. The reference's findings (x, undriven and the like) go to equiv/findings.txt.
equivalence_job = mkdir -p $(3)/equiv && cd $(realpath $(3)) && rm -rf equiv/* && \
	cp synth.v equiv/net.v && cp -r stages equiv/stages && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(5)) -I $(CURDIR)/rtl -o equiv/ref.v \
		--findings equiv/findings.txt $(addprefix $(CURDIR)/,$(2)) > equiv/ref.log 2>&1 && \
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(6)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
	  $(foreach key,$(7),echo "$(subst =,: ,$(key))";) \
	  echo "hints: ['equiv/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'equiv/report.json'"; } > equiv.yaml && \
	$(EQCHECK) --config equiv.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }

# $(call equivalence,TOP,SOURCES,LEVEL_DIR,CLOCK,MACRO_LIBS): one clock; the netlist must agree whatever an x
# of the reference holds.
equivalence = $(call equivalence_job,$(1),$(2),$(3),$(4),$(5),free,)

# $(call equivalence_clocks,TOP,SOURCES,LEVEL_DIR,CLOCKS,MACRO_LIBS): several clocks. The checker's guard
# against new pulses on clocks and crossings works on one clock only and is turned off (sign-off's crossings
# check covers the crossings), and an x of the reference lets any value pass, so the findings of the
# reference must name only the x that the design's record explains.
equivalence_clocks = $(call equivalence_job,$(1),$(2),$(3),$(4),$(5),dont_care,control_rule=off)
comma := ,

# $(call equivalence_layout,TOP,SOURCES,LEVEL_DIR,CLOCK,MACRO_LIBS,NETLIST,HINTS): a routed netlist with its
# scan chains against the RTL, with scan_en held at 0. The RTL ties its scan outputs, which the chains
# drive, so both sides lose them. HINTS is the stages folder of the RTL's own synthesis, whose register
# names the layout keeps. equivalence_layout_refuted passes only where the checker finds a difference
# (exit 1), not where it fails to decide.
equivalence_layout_setup = mkdir -p $(3)/equiv && cd $(realpath $(3)) && rm -rf equiv/* && \
	$(PYTHON) $(CURDIR)/tools/drop_ports.py $(realpath $(6)) equiv/net.v scan_out && cp -r $(realpath $(7)) equiv/stages && \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(5)) -I $(CURDIR)/rtl -o equiv/ref.v --remove-port scan_out \
		--findings equiv/findings.txt $(addprefix $(CURDIR)/,$(2)) > equiv/ref.log 2>&1 && \
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['equiv/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(4)']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['equiv/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'equiv/report.json'"; } > equiv.yaml && \
	true
equivalence_layout = $(call equivalence_layout_setup,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) && \
	$(EQCHECK) --config equiv.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
equivalence_layout_refuted = $(call equivalence_layout_setup,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) && \
	{ $(EQCHECK) --config equiv.yaml > equiv.log 2>&1; test $$? -eq 1; }

# SIMULATION
POPPY       ?= poppy
SIM_THREADS ?= 1

# $(call simulate,FILES,TOP,SEED,LOG,PLUSARGS): a four-state run, which exits 1 on $error or a failed assertion
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(5) > $(4) 2>&1

# $(call simulate_gates,FILES,TOP,SEED,LOG,PLUSARGS): the same on gate netlists, from X and without cell timing
simulate_gates = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) -nospecify $(5) > $(4) 2>&1
