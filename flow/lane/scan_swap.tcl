source $::env(LANE_SCAN_TCL)
scan_swap_flops
