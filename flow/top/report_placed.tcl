set platform $::env(PLATFORM_DIR)
set views $::env(TOP_LANE_VIEWS)

# SLOW CORNER
foreach vt {L R} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $views/mactan_lane_SS.lib
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING
puts "\n== setup, SS, 5% derate, uncertainty from the SDC"
foreach clock {clk hclk} {
  report_checks -path_delay max -path_group $clock -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
puts "\n== worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "\n== crossings and the reset, bounded by set_max_delay"
report_checks -path_delay max -path_group [list {path delay}] -group_path_count 3 -format full -digits 1
puts "\n== hold, SS"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_worst_slack -min -digits 1
puts "\n== clocks"
foreach group [list clk hclk [list {path delay}]] {
  set path [lindex [find_timing_paths -path_delay max -path_group $group -group_path_count 1] 0]
  if { $path eq "" } {
    utl::error FLW 916 "No path in group $group."
  }
  puts [format "%s: worst setup slack %.1f ps at %s" $group [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
foreach clock {clk hclk} {
  puts [format "%s period %.1f ps" $clock [get_property [get_clocks $clock] period]]
}

# GEOMETRY
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr { [$die dx] / $dbu }]
set height [expr { [$die dy] / $dbu }]
puts "\n== geometry"
puts [format "die %.3f x %.3f um, outline ratio %.2f" $width $height [expr { $width / $height }]]
set lanes {}
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set channels {}
for { set i 1 } { $i < [llength $lanes] } { incr i } {
  lappend channels [format %.3f [expr { ([lindex $lanes $i 0] - [lindex $lanes [expr { $i - 1 }] 1]) / $dbu }]]
}
puts "lanes [llength $lanes], orientations [lsort -unique [lmap lane $lanes { lindex $lane 3 }]]"
puts "channels $channels um"
puts [format "west end %.3f um, east end %.3f um" [expr { ([lindex $lanes 0 0] - [$core xMin]) / $dbu }] \
  [expr { ([$core xMax] - [lindex $lanes end 1]) / $dbu }]]
set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
puts [format "core %.1f um2, lanes %.1f um2, standard cells %.1f um2" $core_area $macro_area $cell_area]
puts [format "utilization %.1f%% of the core, %.1f%% of the area outside the lanes" \
  [expr { 100 * ($macro_area + $cell_area) / $core_area }] [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
set west_area [expr { ([lindex $lanes 0 0] - [$core xMin]) * double([$core dy]) / $dbu / $dbu }]
set west_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && [[$inst getBBox] xMax] <= [lindex $lanes 0 0] } {
    set west_cells [expr { $west_cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  }
}
puts [format "west end %.1f um2, its cells %.1f um2, %.1f%%" $west_area $west_cells [expr { 100 * $west_cells / $west_area }]]
