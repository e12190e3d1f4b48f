source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set depth 0.3
set lane_bits 416

# SAMPLE PINS
# Each sample port stands on the die edge straight below or above the lane pin it feeds.
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(in_data|out_data|in_valid|out_valid)\[(\d+)\]$} $name -> base bit] } {
    continue
  }
  if { [string match *valid $base] } {
    set lane $bit
    set lane_pin $base
  } else {
    set lane [expr { $bit / $lane_bits }]
    set lane_pin "$base\[[expr { $bit % $lane_bits }]\]"
  }
  lassign [dict get $lane_pins $lane_pin] layer offset wide
  set x [expr { [lindex $lane_x $lane] + $offset }]
  if { [string match in_* $base] } {
    set y [expr { $die_y0 + $depth / 2 }]
  } else {
    set y [expr { $die_y1 - $depth / 2 }]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $wide $depth]
  incr placed
}
utl::info FLW 901 "Placed $placed sample pins under and over their lanes."

# WEST EDGE
# Scan and clock pins come first from the south, next to the south strip that
# carries the scan returns and the clock trunk, then the AHB-Lite pins.
set order {
  {^scan_out\[}
  {^scan_in\[}
  {^scan_en$}
  {^test_mode$}
  {^scan_clk$}
  {^clk$}
  {^rst_n$}
  {^hclk$}
  {^hresetn$}
  {^hsel$}
  {^htrans\[}
  {^hwrite$}
  {^hsize\[}
  {^hburst\[}
  {^hprot\[}
  {^hmastlock$}
  {^hready$}
  {^haddr\[}
  {^hwdata\[}
  {^hreadyout$}
  {^hresp$}
  {^hrdata\[}
}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || [regexp {^(in_data|out_data|in_valid|out_valid)\[} $name] } {
    continue
  }
  set rank [llength $order]
  for { set i 0 } { $i < [llength $order] } { incr i } {
    if { [regexp [lindex $order $i] $name] } {
      set rank $i
      break
    }
  }
  set bit 0
  regexp {\[(\d+)\]$} $name -> bit
  lappend west [list $rank $bit $name]
}
# Tcl sorts stably, so bits stay in order within each group.
set west [lsort -integer -index 1 $west]
set west [lsort -integer -index 0 $west]

# The pins stand 1.44 um apart, 30 M4 tracks, in a band centred on the edge
# beside the fenced logic of the west end. M4 tracks lie at 0.012 um plus
# multiples of 0.048 um.
set track 0.048
set step 1.44
set span [expr { $step * ([llength $west] - 1) }]
set y [expr { 0.012 + round((($core_y0 + $core_y1 - $span) / 2 - 0.012) / $track) * $track }]
foreach entry $west {
  set name [lindex $entry 2]
  place_pin -pin_name $name -layer M4 -location [list [expr { $die_x0 + $depth / 2 }] $y] \
    -pin_size [list $depth 0.024]
  set y [expr { $y + $step }]
}
utl::info FLW 902 "Placed [llength $west] pins on the west edge, [format %.3f $step] um apart."
