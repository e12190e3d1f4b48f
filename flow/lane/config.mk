LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_PROJECT := $(abspath $(LANE_FLOW_DIR)/../..)
export LANE_BUILD ?= $(LANE_PROJECT)/build/lane

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = mactan_lane
export DESIGN_NICKNAME = mactan_lane
export VERILOG_FILES := $(shell python3 $(LANE_FLOW_DIR)/rtl_files.py $(LANE_PROJECT)/rtl mactan_lane)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LANE_PROJECT)/constraints/mactan_lane_func.sdc
# ORFS unsets SDC_FILE after the tree; the hooks that read the SDC again use this name.
export LANE_SDC = $(SDC_FILE)
export LANE_SHIFT_SDC = $(LANE_PROJECT)/constraints/mactan_lane_shift.sdc
export NUM_CORES = 6

# HISTORY SRAM
export LANE_RAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export LANE_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(LANE_RAM_LEF)
export ADDITIONAL_LIBS = $(LANE_RAM_LIB)
# The fake SRAM has no layout, so the merge takes an empty cell for it.
export GDS_ALLOW_EMPTY = fakeregfile.*

# CORNERS
# LVT comes first and gives the flops and clock buffers; synthesis maps at the slow corner.
# SLVT is kept for the timing ECO: with it, ABC made a third of the cells SLVT, over the base revision's 15%.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_RAM_LIB)

# SYNTHESIS
# Every module keeps its name, so cells can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The stock metrics of each stage take minutes at this size; the lane's own reports replace them.
export SKIP_REPORT_METRICS = 1
# floorplan.py writes the outline and the placement of macros, pins and blockages from the synthesized area.
export LANE_FLOORPLAN_DIR = $(LANE_BUILD)/floorplan
-include $(LANE_FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(LANE_FLOORPLAN_DIR)/floorplan.tcl
export LANE_UTILIZATION = 0.52
# Placed with setup repair, the lane needed no more cell area than its scan netlist. The allowance is for the
# clock tree, hold repair and routing.
export LANE_GROWTH = 0.20
export LANE_ASPECT = 2.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Synthesis buffers go at the floorplan; the resizer after global placement buffers by the real wires.
export REMOVE_ABC_BUFFERS = 1

# SCAN
export LANE_SCAN_TCL = $(LANE_PROJECT)/flow/scan/scan_insert.tcl
export LANE_SCAN_CHAINS = 8
export LANE_SCAN_REPORT = $(LANE_BUILD)/scan_chains.rpt
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
# Run r5 packed the cells at 62% around the centre, up to 75% after repair, with 11 to 19 signal pins
# per um2, and its first routing pass left 54,000 violations, most of them M2 end-of-line keep-outs
# between abutting cells. One site of padding on each side keeps a gap between neighbours, and the
# density target then spreads the real cell area to about half of each bin.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The routability loop of the global placer did not settle at this size (overflow about 160 through many
# inflation rounds, 40 minutes), so the lane is placed by density and timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/detail_place_post.tcl

# CLOCK TREE
# Timing repair runs in the hook, after the SDC has been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/cts_pre.tcl
export LANE_CLOCK_BALANCE = $(LANE_FLOW_DIR)/clock_balance.tcl
# One buffer size for the whole tree, with the wires estimated on M5.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# ROUTING
# The report after global routing times the design with the routed wires, which the stock run skips.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW_DIR)/global_route_post.tcl

# FINISH
# A Vt swap on the routed lane mends its last setup and hold misses. The
# SLVT cells that it brings in need their abstract and layout in the merge.
export PRE_FINAL_REPORT_TCL = $(LANE_FLOW_DIR)/final_vt_swap.tcl
export LANE_VT_SWAP_TCL = $(LANE_PROJECT)/flow/vt_swap.tcl
export VT_SWAP_SDC = $(LANE_SDC)
export ADDITIONAL_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
export ADDITIONAL_LEFS += $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
