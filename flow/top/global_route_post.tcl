# CHANNEL BLOCKAGES
# The tree step blocked the channels against repair buffers; fill may stand there.
set block [ord::get_db_block]
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lane_boxes [$inst getBBox]
  }
}
set lane_boxes [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $lane_boxes]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
    if { [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMin] == [$west yMin]
         && [$box yMax] == [$west yMax] } {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
utl::info FLW 949 "Removed $removed channel blockages."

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
