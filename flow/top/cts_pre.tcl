# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the trees are routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# CHANNEL BUFFERS
# Placement leaves the buffers of the scan returns in the channels between
# the lanes, and a net from one channel to the next can only cross a lane by
# a detour through a strip, which global routing cannot always find again
# after repair. They move straight down into the south strip, where the
# floorplan puts the scan returns; the tree step legalizes them.
set block [ord::get_db_block]
set lane_x0 ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { $lane_x0 eq "" || [$box xMin] < $lane_x0 } {
      set lane_x0 [$box xMin]
    }
    set lane_y0 [$box yMin]
    set lane_y1 [$box yMax]
  }
}
set strip_row [expr { $lane_y0 - 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if { [string match BUF* [[$inst getMaster] getName]] && $x > $lane_x0 && $y > $lane_y0 && $y < $lane_y1 } {
    $inst setLocation $x $strip_row
    incr moved
  }
}
utl::info FLW 947 "Moved $moved buffers from the channels into the south strip."

# CHANNEL BLOCKAGES
# Repairs after the tree would legalize new buffers into the channels again
# (21 wire buffers in run t3). Hard blockages keep them out until
# global_route_pre.tcl removes them.
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lane_boxes [$inst getBBox]
  }
}
set lane_boxes [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $lane_boxes]
# The blockages stop short of the end caps at each row's ends, which would
# otherwise fail the placement check.
set channel_blockages 0
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
  set x0 [$west xMax]
  set x1 [$east xMin]
  set middle [expr { ($x0 + $x1) / 2 }]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] <= [$west xMax] || [$box xMin] >= [$east xMin] || [$box yMax] <= [$west yMin]
         || [$box yMin] >= [$west yMax] } {
      continue
    }
    if { [$box xMin] < $middle } {
      set x0 [expr { max($x0, [$box xMax]) }]
    } else {
      set x1 [expr { min($x1, [$box xMin]) }]
    }
  }
  if { $x1 > $x0 } {
    odb::dbBlockage_create $block $x0 [$west yMin] $x1 [$west yMax]
    incr channel_blockages
  }
}
utl::info FLW 948 "Blocked $channel_blockages channels for placement."

# TRUNK, LANE TREE AND DELAY LINES
source $::env(TOP_CLOCK_TRUNK_TCL)
global_connect

# TREE BUILDER
# Only the top's register tree and the hclk tree are built. Any clock net
# left out of -clk_nets keeps our own buffers.
set block [ord::get_db_block]
set ahb_root ""
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  if { [string match *clock_mux* [[$iterm getInst] getName]] } {
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] } {
        set ahb_root [$output getNet]
      }
    }
  }
}
if { $ahb_root eq "" } {
  utl::error FLW 945 "hclk reaches no clock mux."
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [list [$::top_register_root getName] [$ahb_root getName]]]
utl::info FLW 946 "Tree builder arguments: $::env(CTS_ARGS)"
