# FENCE RELEASE
# The fences have kept the top's own logic in the west end and the reset
# branches along the south strip through global placement. The detailed placer
# would keep every cell outside a group out of its region, and repair buffers
# join no group, so the fences go before legalization, which only moves cells
# locally.
set block [ord::get_db_block]
set regions [$block getRegions]
if { [llength $regions] == 0 } {
  utl::error FLW 912 "The fences are missing."
}
set members 0
foreach group [$block getGroups] {
  incr members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
foreach region $regions {
  odb::dbRegion_destroy $region
}
utl::info FLW 913 "Released [llength $regions] fences from $members cells."

# CELLS OVER THE LANES
# Repair buffers on long nets stand where the placer's trees put them, some
# of them over the lanes. The legalizer searches a few tens of microns for a
# free site, so each such cell moves sideways at its own height first, into
# the nearer channel or beside the west end. The tree step moves the
# channels' buffers on into the south strip.
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lanes [$inst getBBox]
  }
}
set lanes [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $lanes]
# Targets are the channels' middles, a point 5 um west of the first lane and
# the middle of the strip east of the last. That strip is only 6 um wide, but
# lane 7's response-chain inputs are tied there, and without it their tie
# cells went to the channel west of lane 7.
set core [$block getCoreArea]
set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
set gaps [list [expr { [[lindex $lanes 0] xMin] - $margin }]]
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend gaps [expr { ([$west xMax] + [$east xMin]) / 2 }]
}
if { [$core xMax] - [[lindex $lanes end] xMax] > $margin / 5 } {
  lappend gaps [expr { ([[lindex $lanes end] xMax] + [$core xMax]) / 2 }]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach lane $lanes {
    if { $x > [$lane xMin] && $x < [$lane xMax] && $y > [$lane yMin] && $y < [$lane yMax] } {
      set nearest [lindex $gaps 0]
      foreach gap $gaps {
        if { abs($gap - $x) < abs($nearest - $x) } {
          set nearest $gap
        }
      }
      set target [expr { [$core xMin] + ($nearest - [$box getDX] / 2 - [$core xMin]) / $site_width * $site_width }]
      $inst setLocation $target [$box yMin]
      incr moved
      break
    }
  }
}
utl::info FLW 961 "Moved $moved cells from over the lanes into the channels and the strips at both ends."
