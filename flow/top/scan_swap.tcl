source $::env(TOP_SCAN_TCL)
scan_swap_flops
