export DESIGN_NAME     = tdi_slice
export DESIGN_NICKNAME = tdi_slice
export PLATFORM        = asap7

SLICE_FLOW = $(PROJECT_DIR)/flow/tdi_slice

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tdi_slice.sv
export SDC_FILE      = $(PROJECT_DIR)/constraints/tdi_slice_func.sdc
export SLICE_SDC     = $(SDC_FILE)

# LIBRARIES
# RVT comes first, so that taps, ties and the clock tree stay off SLVT.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The die is 3066 sites of 0.054 um across and 552 rows of 0.27 um high, the same in both revisions.
# Release 2.0 adds four rows at the north edge for the column mask and the spare cells.
SLICE_WIDTH  = 165.564
SLICE_HEIGHT = 149.040

# The core leaves out two rows at the north and south edges. The vias of the outermost rails stop short
# of the M5 edge pins there, and cells on those rails saw a static drop of 2%.
CORE_TOP = 148.500
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0 0.540 $(SLICE_WIDTH) $(CORE_TOP)

export FOOTPRINT_TCL       = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/scan.tcl

# CLOCK TREE
export PRE_CTS_TCL            = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export SKIP_REPORT_METRICS = 1
