source $::env(TOP_FLOORPLAN_TCL)

# LANES
# The lanes are found by their master and ordered by the index in their name, lane 0 at the west.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "mactan_lane" } {
    continue
  }
  if { ![regexp {g_lane\W*(\d+)\W} [$inst getName] -> index] } {
    utl::error FLW 903 "Lane instance [$inst getName] carries no lane index."
  }
  lappend lanes [list $index $inst]
}
if { [llength $lanes] != [llength $lane_x] } {
  utl::error FLW 904 "Found [llength $lanes] lanes, the floorplan has [llength $lane_x]."
}
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry index inst
  place_macro -macro_name [$inst getName] -location [list [lindex $lane_x $index] $lane_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 905 "Lane $index [$inst getName] at [lindex $lane_x $index] $lane_y."
}
