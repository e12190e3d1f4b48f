source $::env(TOP_CLOCK_REPORT_TCL)

# ROUTED-WIRE TIMING
# The stock step has repaired against the routed wires; this is what the
# tree and the repair leave at each corner.
estimate_parasitics -global_routing
slack_report "with global-route wires"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
clock_report "with global-route wires"
