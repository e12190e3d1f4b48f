# CHANNEL BLOCKAGES
# The tree step blocked the channels against repair buffers. They go before
# global routing, whose stock legalization would not reach past them, and fill
# may stand there.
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

# HOLD BUFFERS IN LVT
# The repair after global routing keeps to the LVT buffers that the tree step used.
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]
