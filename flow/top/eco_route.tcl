read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# GUIDES
# The edit session leaves every signal net without wires and with guides of its own global route.
set block [ord::get_db_block]
set routed 0
set unguided {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { $routed > 0 || [llength $unguided] > 0 } {
  utl::error FLW 982 "ECO route: $routed nets keep wires, [llength $unguided] nets have no guides\
    ([lrange $unguided 0 4])."
}

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 983 "ECO route: the top has unrouted nets."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
