HEATHER_FLOW := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(realpath $(HEATHER_FLOW)/../..)

export DESIGN_NAME = heather_tdi
export DESIGN_NICKNAME = heather_tdi
export PLATFORM = asap7

export VARIANT ?= a

# NETLIST
export SDC_FILE = $(PROJECT_DIR)/constraints/heather_tdi_func.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/heather_tdi/$(VARIANT)/synth.v

# LIBRARIES
# RVT comes first, as in the slices, so that taps, ties and the clock tree match theirs.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
SLICE_VIEWS ?= $(PROJECT_DIR)/build/tdi_slice/views
SLICE_LIB ?= $(SLICE_VIEWS)/tdi_slice_SS.lib
SLICE_LEF ?= $(SLICE_VIEWS)/tdi_slice.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB) $(SLICE_LIB)
# The corners' slice views are copies whose max_clock_tree_path gives the slice's registers' mean (the top's
# rules write them), so that the tree builder balances against the mean and not the latest register.
SLICE_CLOCK_VIEWS ?= $(SLICE_VIEWS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(SLICE_CLOCK_VIEWS)/tdi_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(SLICE_CLOCK_VIEWS)/tdi_slice_FF.lib

# FLOORPLAN
# 61 groups of 192 M7 tracks make the width, and revision A is 848 rows high. Revision B keeps 780 rows,
# the floor of 92% of them, and gives the rest up at the north edge.
DIE_AREA_a = 0 0 749.568 228.96
CORE_AREA_a = 0.54 0.54 749.028 228.42
DIE_AREA_b = 0 0 749.568 210.6
CORE_AREA_b = 0.54 0.54 749.028 210.06
export DIE_AREA = $(DIE_AREA_$(VARIANT))
export CORE_AREA = $(CORE_AREA_$(VARIANT))

export FOOTPRINT_TCL = $(HEATHER_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HEATHER_FLOW)/scan_swap.tcl
export BUFFER_STRIP_HEIGHT = 4.32
export CHANNEL_LIMIT = 12
export TOP_BAND_FLOOR = 164.928
export CAL_RAM_GAP = 10
# Inside the top band that both revisions share: above its floor (164.9 um) and below revision B's north
# edge (210.6 um).
export SIDE_PIN_BAND = 166 208

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(HEATHER_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(HEATHER_FLOW)/scan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export TOP_CONSTRAINTS = $(SDC_FILE)
export PRE_CTS_TCL = $(HEATHER_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(HEATHER_FLOW)/cts_post.tcl
# The registers' trees are built of LVT buffers. A slice's own tree, behind its clock pin, slows by 1.71 from
# FF to SS, and RVT trees that wait for it slowed by about 1.85, which left the slices 24 ps apart between SS
# and FF against the top's registers; LVT trees left them 9 ps apart.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired on the global routes, whose clock reads the slices' offset within 3 ps of the routed tree
# (the estimates foretell extraction, tools/layer_parasitics.tcl). The margin is that move and the 10 ps that
# the ECO stage keeps for sign-off's own extraction.
export HOLD_SLACK_MARGIN = 15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HEATHER_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HEATHER_FLOW)/grt_post.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(HEATHER_FLOW)/final_report_pre.tcl

# The calibration RAM has no layout. Until the slice's own GDS exists, the slice stays a LEF view and is
# written as an empty cell.
SLICE_GDS ?= $(PROJECT_DIR)/build/tdi_slice/final.gds
ifneq ($(wildcard $(SLICE_GDS)),)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|tdi_slice
endif
