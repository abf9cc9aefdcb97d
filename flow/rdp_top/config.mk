export DESIGN_NAME = rdp_top
export DESIGN_NICKNAME = rdp_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# SOURCES
# The partition's modules are read too: the slang front end takes rdp_lane from its Liberty view as a black box.
TOP_SOURCES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export VERILOG_FILES = $(TOP_SOURCES)
export TOP_FUNC_SDC = $(PROJECT_ROOT)/constraints/rdp_top_func.sdc
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc

# MACROS
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
LANE_VIEWS ?= $(PROJECT_ROOT)/build/rdp_top/lane_views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/rdp_lane.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/rdp_lane_slow.lib $(SRAM_LIB)

# The routed partition's GDS is merged into the top's. On early views there is none, and the partition is
# left empty in the GDS like the SRAMs, whose kit GDS is a stub.
LANE_GDS ?=
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = $(if $(LANE_GDS),fakeram.*,fakeram.*|rdp_lane)

# LIBRARIES AND CORNERS
# The SRAM has a typical view only, which serves at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/rdp_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/rdp_lane_fast.lib $(SRAM_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Holds the core reset's five last-stage copies apart (synth_keep.tcl).
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# FLOORPLAN
# Bands around the partition row and the SRAM row, in um. floorplan.py derives the outline from them and from the
# macros' sizes, and macros.tcl places the macros inside it by the same rules.
export TOP_DIE_MARGIN = 1.08
export TOP_PORT_BAND = 5.4
export TOP_LANE_BAND = 8.64
export TOP_NORTH_BAND = 8.64
export TOP_WEST_BAND = 2.16
export TOP_EAST_BAND = 21.6
export TOP_LANE_CHANNEL = 10.0
export TOP_LOGIC_COLUMN = 24.0
export TOP_MACRO_HALO = 1.08
export DIE_AREA = $(shell python3 $(TOP_FLOW_DIR)/floorplan.py die $(LANE_VIEWS)/rdp_lane.lef $(SRAM_LEF))
export CORE_AREA = $(shell python3 $(TOP_FLOW_DIR)/floorplan.py core $(LANE_VIEWS)/rdp_lane.lef $(SRAM_LEF))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_MACRO_HALO)
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# The M8 and M9 mesh that the package feeds, each net's straps every TOP_MESH_PITCH um. The offset puts the
# first VSS strap and the last VDD strap at the core's edges, where the row ends would otherwise hang on M7.
export TOP_MESH_WIDTH = 2.0
export TOP_MESH_SPACING = 0.4
export TOP_MESH_PITCH = 10.0
export TOP_MESH_OFFSET = 1.3

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/supplies.tcl

# SCAN
# The top's own flops, about 7,500 on core_clk and 240 on cfg_clk, fill chains 24 to 35.
export TOP_SCAN_CHAINS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk
export TOP_SCAN_FIRST_CHAIN = 24

# REPORTS
# The stock metrics take about four minutes a stage at this size after the tree. The flow's own checks and
# sign-off report what is needed.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# clock_tree.tcl builds the core_clk trunk and taps and hands the register and gate roots to the tree builder.
# post_cts.tcl balances every branch, reads the SDC again with the built tree and repairs timing.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
# Clock gates and leaf buffers are sized until every register clock pin reads at most this slew, in ps at SS
# on the placement estimate. The clock plan derives it from sign-off's 60 ps at TT.
export TOP_CLOCK_LEAF_SLEW = 70

# REPAIR
# Hold is repaired with 10 ps in hand at both corners, which flat timing of the hierarchy and extraction
# take in part, and slew with 20%, since extraction slows the far pins of long nets beyond the estimate.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20

# ROUTING
# The trunk nets are routed alone on M6 and M7 before the global route, and held as special nets through the
# detailed route. The routing session sees the routed trunk without wire, so the stock repair at global
# routing is skipped there and done by trunk_retrim.tcl in a session of its own.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/trunk_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/trunk_release.tcl
