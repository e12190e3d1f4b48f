read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# KEPT WIRES
# A new session reads the guides of every net and routes them all again on top of the wires that are
# kept, which took the full 47 GB and ended in a crash. Nets that keep their wires lose their guides, so
# that track assignment and the first pass take only the nets that the edit session stripped.
set block [ord::get_db_block]
set kept_nets 0
set stripped_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept_nets
  } elseif {[llength [$net getGuides]] > 0} {
    incr stripped_nets
  }
}
puts "eco route: $kept_nets nets keep their wires, $stripped_nets nets to route"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_4_eco.odb
