# SHIFT MODE HOLD AFTER THE TREE
# In shift mode the tester's inputs count from scan_clk's mean arrival, 1.1 ns
# down the core tree, and the derates take 5% of that tree each way with no
# common path credit. On run t2 the bus inputs, scan_in[8] and rst_n then
# missed hold or removal by up to 0.17 ns, which the functional constraints
# never ask the flow to repair. This session reads the tree stage's database
# with the shift constraints alone, repairs hold and writes the database back,
# so that global routing goes on from it with the functional constraints.
# Switching modes inside the tree's own session crashed OpenSTA (ORD-2018 on
# a reference pin of the functional input delays).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_CLOCK_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# LVT hold buffers, as after the tree.
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]

slack_report "shift mode, before hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 100 -verbose
# The channels are still blocked; see cts_post.tcl.
detailed_placement -max_displacement {400 400}
check_placement -verbose
global_connect
estimate_parasitics -placement
slack_report "shift mode, after hold repair"

write_db $::env(RESULTS_DIR)/4_cts.odb
