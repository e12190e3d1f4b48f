read_db $::env(TOP_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true

# WHOLE TOP
# About 3,000 pixels along the row of lanes.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr { $width / 3000.0 }] $::env(TOP_PICTURE).png

# WEST END
# The west end and the first lane, at about 2,000 pixels across the die's height.
set lane [lindex [lsort -real [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? [ord::dbu_to_microns [[$inst getBBox] xMax]] : 1e9 }
}]] 0]
save_image -area [list 0 0 [expr { $lane + 6 }] $height] -resolution [expr { $height / 2000.0 }] \
  $::env(TOP_PICTURE)_west.png
exit
