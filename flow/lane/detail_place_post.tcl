# The resizer's buffers join the supply nets; the stock flow connects them only later.
global_connect

# SETUP REPAIR ON LEGAL PLACEMENT
# The stock flow repairs setup only after the clock tree. One round here, on
# the legalized placement and its real wires, is what the placed timing
# figures are taken from.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
