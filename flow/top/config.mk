TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(TOP_PROJECT)/build/top
TOP_LANE_VIEWS ?= $(TOP_BUILD)/lane_views
# The lane's RTL stays out: its Liberty view is the only mactan_lane that synthesis sees.
TOP_RTL ?= $(shell python3 $(TOP_FLOW_DIR)/rtl_files.py $(TOP_PROJECT)/rtl mactan mactan_lane)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = mactan
export DESIGN_NICKNAME = mactan
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_PROJECT)/constraints/mactan_func.sdc
# ORFS unsets SDC_FILE after the tree; hooks that read the SDC again use this name.
export TOP_SDC = $(SDC_FILE)
export TOP_SHIFT_SDC = $(TOP_PROJECT)/constraints/mactan_shift.sdc
export NUM_CORES = 4

# LANE VIEWS
export ADDITIONAL_LEFS = $(TOP_LANE_VIEWS)/mactan_lane.lef
export ADDITIONAL_LIBS = $(TOP_LANE_VIEWS)/mactan_lane_SS.lib

# CORNERS
# Synthesis maps at the slow corner; the later stages repair against slow and fast.
# SLVT is loaded for the Vt swap on the routed top only: synthesis and the
# flow's repairs never use it (TOP_DONT_USE).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LANE_VIEWS)/mactan_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LANE_VIEWS)/mactan_lane_FF.lib

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# The stock metrics of each stage take minutes at this size; report_placed.tcl replaces them.
export SKIP_REPORT_METRICS = 1
-include $(TOP_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export TOP_FLOORPLAN_TCL = $(TOP_BUILD)/floorplan/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# SCAN
# Chain 8 holds the top's own flops; the shared scan script swaps and stitches them.
export TOP_SCAN_TCL = $(TOP_PROJECT)/flow/scan/scan_insert.tcl
export TOP_SCAN_REPORT = $(TOP_BUILD)/reports/scan_chain_8.rpt
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# With the routability loop on, the placer inflated the west end's cells to a
# target density of 1.25 against the fence's 0.99, diverged and went back to
# its 13th iteration, which left the detailed placer thousands of stacked
# cells. Run t1 had passed the same loop only narrowly.
export GPL_ROUTABILITY_DRIVEN = 0
# Detailed routing added up to 17% to the slew of the correlator's and the
# bridge's nets against the global-route estimates. Every repair of slew and
# load from here on keeps that much in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/ports.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/fence.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_placed.tcl

# CLOCK TREE
# Our own buffers carry clk from the mux along the south strip to the lanes;
# the tree builder makes only the top's register tree and the hclk tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_CLOCK_TRUNK_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export TOP_CLOCK_REPORT_TCL = $(TOP_FLOW_DIR)/clock_report.tcl
export TOP_LANE_INSERTION = $(TOP_BUILD)/clock/lane_insertion.txt
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_SEGMENT = 120
export TOP_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl

# FINISH
# The lane's routed GDS is merged into the top's. Until the lane has one, the
# merge fails, unless TOP_GDS_WITHOUT_LANE = 1 leaves the lane an empty cell
# for an early look.
# The lane's register files are the platform's fakeregfile_64x64, which has no layout, so they stay
# empty cells inside the lane's GDS, as they do in the lane's own merge.
TOP_LANE_GDS ?= $(TOP_LANE_VIEWS)/mactan_lane.gds
ifeq ($(TOP_GDS_WITHOUT_LANE),1)
export GDS_ALLOW_EMPTY = mactan_lane|fakeregfile.*
else
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
endif
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/clock_trim.tcl
export TOP_VT_SWAP_TCL = $(TOP_PROJECT)/flow/vt_swap.tcl
export VT_SWAP_SDC = $(TOP_SDC)
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report_post.tcl
