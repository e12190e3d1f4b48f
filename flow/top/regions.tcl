set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "mactan_lane" } {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
foreach lane $lanes {
  if { [lindex $lane 4] ne "R0" } {
    utl::error FLW 906 "A lane stands in [lindex $lane 4], the floorplan wants R0."
  }
}
set west_x0 [lindex $lanes 0 0]

# WEST END
# The top's own logic is fenced into the west end, which keeps it out of the
# strips under the lanes and out of the channels. A column along the west edge stays outside the fence
# for the port buffers of the west-edge pins. The channels get no soft
# blockage: the global placer counts every blockage as fixed area inside the
# fence, wherever it lies, and then diverges.
# Its sides fall on the site grid, or the detailed placer counts cells at the
# edge as outside.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set column [expr { 40 * $site_width }]
set halo [expr { 20 * $site_width }]
set fence_x0 [expr { [$core xMin] + $column }]
set fence_x1 [expr { [$core xMin] + ($west_x0 - $halo - [$core xMin]) / $site_width * $site_width }]
set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x0 [$core yMin] $fence_x1 [$core yMax]
# RESET BRANCHES
# The two registers of each lane's reset branch stay outside the fence, so that
# the placer spreads them along the south strip towards their lane. Inside
# the fence, lane 7's branch would drive 1.3 mm of wire in one cycle.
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
    lappend passed [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $passed]
}

set branches {}
set registers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "mactan_lane" } {
    continue
  }
  set net [[$inst findITerm rst_n] getNet]
  for { set depth 0 } { $depth < 2 } { incr depth } {
    lassign [driver_through_buffers $net] stage passed
    lappend branches {*}$passed
    if { $stage eq "" || [$stage findITerm D] eq "NULL" } {
      break
    }
    lappend branches [$stage getName]
    incr registers
    set net [[$stage findITerm D] getNet]
  }
}
if { $registers != 2 * [llength $lanes] } {
  utl::error FLW 917 "Found $registers reset branch registers for [llength $lanes] lanes, two each expected."
}

set group [odb::dbGroup_create $region west_end]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [string match TIE* [$master getName]] || [$inst getName] in $branches } {
    continue
  }
  $group addInst $inst
  incr members
}
utl::info FLW 907 "Fenced $members cells into the west end; $registers reset branch registers and [expr { [llength $branches] - $registers }] of their buffers left free."
