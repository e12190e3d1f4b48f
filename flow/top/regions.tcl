set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fences are drawn on the site and row grid, or the detailed placer counts
# cells at their edges as outside.
proc fence { name x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x0 [expr { [$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width }]
  set x1 [expr { [$core xMin] + ($x1 - [$core xMin]) / $site_width * $site_width }]
  set y0 [expr { [$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height }]
  set y1 [expr { [$core yMin] + ($y1 - [$core yMin]) / $row_height * $row_height }]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

# The register that drives a net, and the buffers and inverters on the way.
proc driver_through_buffers { net } {
  set passed {}
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return [list $driver $passed]
    }
    lappend passed $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $passed]
}

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "mactan_lane" } {
    if { [$inst getOrient] ne "R0" } {
      utl::error FLW 906 "Lane [$inst getName] stands in [$inst getOrient], the floorplan wants R0."
    }
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set west_lane [lindex $lanes 0 1]
set lane_y0 [[$west_lane getBBox] yMin]

# WEST END
# The top's own logic is fenced into a band of the west end, centred on the
# row's height and sized for 45% utilization, so that the correlator's read
# mux and the address that selects it do not spread over the whole height. A
# column along the west edge stays outside the fence for the port buffers of
# the west-edge pins. The channels get no soft blockage: the global placer
# counts every blockage as fixed area inside a fence, wherever it lies, and
# then diverges.
set west_x0 [expr { [$core xMin] + 40 * $site_width }]
set west_x1 [expr { [[$west_lane getBBox] xMin] - 20 * $site_width }]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && ![string match TIE* [$master getName]] } {
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set height [expr { min([$core dy], max($area / ($west_x1 - $west_x0) / 0.45, 120.0 * [$block getDbUnitsPerMicron])) }]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set west_y0 [expr { max([$core yMin], round($middle - $height / 2)) }]
set west_y1 [expr { min([$core yMax], round($middle + $height / 2)) }]
set west_end [fence west_end $west_x0 $west_y0 $west_x1 $west_y1]

# RESET BRANCHES
# Each lane's reset branch has two registers. Fenced into the west end, lane 7's
# would drive 1.3 mm of wire in one cycle. Its second register stands in the
# south strip under the lane's rst_n pin, and its first halfway between the
# west end and that pin, so that no hop is longer than half the row.
set branch_cells {}
set strip_y1 [expr { $lane_y0 - round(2.0 * [$block getDbUnitsPerMicron]) }]
set reach [expr { round(3.0 * [$block getDbUnitsPerMicron]) }]
foreach entry $lanes {
  set lane [lindex $entry 1]
  set pin_x [lindex [[$lane findITerm rst_n] getAvgXY] 1]
  set net [[$lane findITerm rst_n] getNet]
  set index [lsearch -exact [lmap entry $lanes { lindex $entry 1 }] $lane]
  foreach stage {second first} x [list $pin_x [expr { ($west_x1 + $pin_x) / 2 }]] {
    lassign [driver_through_buffers $net] register passed
    lappend branch_cells {*}$passed
    if { $register eq "" || [$register findITerm D] eq "NULL" } {
      utl::error FLW 917 "The $stage register of lane $index's reset branch is missing."
    }
    lappend branch_cells $register
    set group [fence reset_${stage}_$index [expr { $x - $reach }] [$core yMin] [expr { $x + $reach }] $strip_y1]
    $group addInst $register
    set net [[$register findITerm D] getNet]
  }
}

set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [string match TIE* [$master getName]] || $inst in $branch_cells } {
    continue
  }
  $west_end addInst $inst
  incr members
}
utl::info FLW 907 "Fenced $members cells into the west end and [llength $lanes] reset branches along the south strip."
