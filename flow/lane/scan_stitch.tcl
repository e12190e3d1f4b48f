source $::env(LANE_SCAN_TCL)
scan_stitch_chains $::env(LANE_SCAN_CHAINS) $::env(LANE_SCAN_REPORT) \
  $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)
estimate_parasitics -placement

# Buffers from timing-driven placement, and any lockup latch, join the supply nets.
global_connect
