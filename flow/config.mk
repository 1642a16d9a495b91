# Fabric router flow settings

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
FLOW_SCRIPTS = $(FLOW_REPO)/flow/scripts

# Design
export DESIGN_NAME = fabric_router
export DESIGN_NICKNAME = fabric_router
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_BUILD)/platform/asap7
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/fabric_router.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_REPO)/constraints/fabric_router.sdc
export FLOW_MODE ?= func
export NUM_CORES ?= 4

# Corners: slow for setup, fast for hold, the macro's typical view in both
export CORNERS = slow fast
export BUFFER_MACRO = fakeregfile_128x64
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(BUFFER_MACRO).lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RVT_SLOW_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BUFFER_MACRO).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RVT_FAST_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BUFFER_MACRO).lib
export GDS_ALLOW_EMPTY = $(BUFFER_MACRO)

# Outline: the L's bounding box in um, set from the frozen scan netlist for 50% utilization
export FLOORPLAN_WIDTH ?= 234.01
export FLOORPLAN_HEIGHT ?= 146.26
export CORE_MARGIN ?= 1.08
export TARGET_UTILIZATION = 50
export OUTLINE_ASPECT = 1.6
export NOTCH_WIDTH_SHARE = 0.4
export NOTCH_HEIGHT_SHARE = 0.45
export DIE_AREA = 0 0 $(FLOORPLAN_WIDTH) $(FLOORPLAN_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
  $(shell echo "$(FLOORPLAN_WIDTH) $(CORE_MARGIN)" | awk '{print $$1 - $$2}') \
  $(shell echo "$(FLOORPLAN_HEIGHT) $(CORE_MARGIN)" | awk '{print $$1 - $$2}')

# Die: rectangle, the bounding box with the notch blocked, or L, drawn as a
# six-point polygon
export DIE_SHAPE ?= rectangle

# Floorplan hooks
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PIN_CORNER_CLEARANCE = 2.0
export PIN_LENGTH = 0.24
export CORNER_KEEPOUT_RADIUS = 15
export CORNER_KEEPOUT_DENSITY = 40
export NOTCH_OBSTRUCTION_GAP = 0.1
export MACRO_CHANNEL = 15

# Edges of the L: south, east, north, west, and the notch's south and west
# sides (notch_south, notch_west)

# Buffer tiles: tile, edge and the share of the die's width or height at the
# tile's centre. A tile is named by the prefix of the port whose receive data
# its macros hold.
export TILE_PLACES = tw west 0.45 mc0 south 0.2 mc1 south 0.6 ll0 notch_south 0.8 ll1 notch_west 0.75

# Pin groups: name, edge, layer, order list and port pattern. A port joins the
# first group that matches it, and groups on one edge share it evenly in this order.
export PIN_EDGES = \
  ll0 notch_south M5 port ll0_* \
  ll1 notch_west M4 port ll1_* \
  tw west M4 port tw_* \
  mc0 south M5 port mc0_* \
  mc1 south M5 port mc1_* \
  north north M5 north *

# Pin orders, west to east or south to north. A port's name without its bit
# index is looked up whole, then without its prefix.
export PIN_ORDER_PORT = rx_valid rx_eop rx_vc rx_data rx_credit tx_credit tx_valid tx_eop tx_vc tx_data
export PIN_ORDER_NORTH = ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hready ahb_hreadyout \
  ahb_hresp ahb_hrdata rst_n clk scan_clk test_mode scan_en scan_in scan_out

# An x halo of 8 sites leaves the channel's rows 14.1 um long; shorter rows get no taps
export MACRO_HALO_X = 0.432
export MACRO_HALO_Y = 0.54
export TAP_DISTANCE = 25
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PDN_MESH_WIDTH = 1.6
export PDN_MESH_PITCH = 10
export PDN_MESH_OFFSET = 2.0
export PDN_STACK_ROWS = 5
export PDN_MACRO_STRAP_WIDTH = 0.312
export PDN_MACRO_STRAP_SPACING = 0.216
export PDN_MACRO_STRAP_COUNT = 3
export PDN_MACRO_STRAP_PITCH = 2.2
export PDN_MACRO_STRAP_OFFSET = 1.2

# Placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/corner_release.tcl
export SCAN_CHAINS = 16
export SCAN_ENABLE_PORT = scan_en
export SCAN_CLOCK_PORT = scan_clk
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_INVERTER = INVx2_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_TRUNK_FANOUT = 6

# Spare cells for metal-only changes, in clusters about SPARE_PITCH um apart,
# added after global placement where SPARE_CELLS is 1, and listed in SPARE_LIST
export SPARE_CELLS ?= 0
export SPARE_PITCH = 28
export SPARE_PREFIX = spare_
export SPARE_LIST = $(FLOW_BUILD)/results/spares.csv

# Wire parasitics of the estimates, measured on this block's extraction
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Setup margin at placement, in ps. The repairs of each stage from placement
# to global route aim their own margin above zero, which must cover the slack
# lost from that stage to extracted sign-off. The later hooks set theirs.
export PLACE_SETUP_MARGIN ?= 50
export SETUP_SLACK_MARGIN = $(PLACE_SETUP_MARGIN)

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(FLOW_REPO)/constraints/fabric_router.sdc
export CTS_WIRE_LAYER = M5
export CTS_TREE_CELLS = BUFx12*
export CTS_ROOT_CELL = BUFx12f*
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 25
export CTS_MAX_SINK_SLEW = 45
export CTS_SETUP_MARGIN = 20

# Hold is repaired at the fast and the slow corner with this margin, in ps
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export GRT_SETUP_MARGIN = 10
export GRT_LAYER_ADJUSTMENT = 0.2
export GRT_UPPER_LAYER_ADJUSTMENT = 0

# Detailed route
# The router is the flow's own, or openroad on the L die only. On the L, the
# flow's router marks each pin on the notch's edges against the notch, which
# it takes for an obstruction: the check after it counts every other marker.
export DETAILED_ROUTER ?= flow
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 64
export DETAILED_ROUTE_THREADS = 6

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3

# Extraction: the kit's rules, with the kit's via resistance on each cut layer
# in ohms, as sign-off extracts
export EXTRACTION_CUT_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Targets of the measurements of the final layout, in ps and percent
export CLOCK_SKEW_LIMIT = 50
export CLOCK_INSERTION_LIMIT = 400
export LAYER_RC_LIMIT = 5
export PATH_DELAY_LIMIT = 15
