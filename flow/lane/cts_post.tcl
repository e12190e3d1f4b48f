# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree exists.
# ORFS has unset SDC_FILE by now, hence the lane's own name for it.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
