set eco_database 5_3_fillcell.odb
source [file join [file dirname [file normalize [info script]]] eco_timing.tcl]
read_extracted 5_4_eco_before
report_state "routed lane before the ECO"

report_clock_pin_slews 20

# LONG CLOCK WIRES
# The tree stage splits such nets already. A split here comes after the repairs' view of the old wires:
# on run r9 the two nets split here sped stream 3's branch up by 31 to 35 ps once routed, and hold missed
# by 10 ps. The split stays as a last resort for a net that routing alone made long.
set clock_split_limit 60.0
set clock_splits {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_split_limit} continue
  set net [get_nets -of_objects $pin]
  dict lappend clock_splits [get_full_name $net] $pin
}
puts "Clock nets with a pin over $clock_split_limit ps at SS: [dict size $clock_splits]"

# PORT BUFFERS
# The flow buffers ports before scan is stitched, and skips an input held by case analysis.
set port_buffers {scan_en BUFx4_ASAP7_75t_R}
foreach port [get_ports {scan_out[*]}] {
  lappend port_buffers [get_full_name $port] BUFx4_ASAP7_75t_R
}

# SNAPSHOT
# Nets whose pins change, and nets on cells that change or move, lose their wires before routing.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
proc pin_sets {block} {
  set sets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $sets
}
set nets_before [pin_sets $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
source [file join [file dirname [file normalize [info script]]] global_route_pre.tcl]
pin_access
global_route -congestion_iterations 30
global_route -start_incremental

# EDITS
set split_index 0
dict for {net_name pins} $clock_splits {
  set driver [sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
    -filter "direction == output"]]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set sink_x 0.0
  set sink_y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sink_x [expr {$sink_x + $x / double([llength $pins])}]
    set sink_y [expr {$sink_y + $y / double([llength $pins])}]
  }
  set x [expr {($driver_x + $sink_x) / 2000.0}]
  set y [expr {($driver_y + $sink_y) / 2000.0}]
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pins -location [list $x $y] \
    -buffer_name clock_split_$split_index
  puts [format "%s: %d pins on clock_split_%d at (%.1f, %.1f)" $net_name [llength $pins] $split_index $x $y]
  incr split_index
}
foreach {port master} $port_buffers {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set net_name [[$bterm getNet] getName]
  insert_buffer -net [get_nets $net_name] -buffer_cell $master -location [list $x $y] \
    -buffer_name [string map {[ _ ] {}} $port]_port
}
# Run r10 reached the ECO with 9 data pins over the 320 ps slew limit, up to 385 ps in a slicer of
# u_samples, and left its full reroute with 33, since the new wires of some nets were slower than the old.
# The finishing Vt swap took only 17 of them below the limit. The margin covers the reroute.
repair_design -slew_margin 20
# A net that the repair changes has no parasitics until it is routed, so the margins cover the wire it
# gains. Buffer removal is left out, since it merges nets whose wires would all have to go.
repair_timing -setup -setup_margin 10 -skip_buffer_removal
# The lane's views carry no derates, so at the top a sample input's hold check misses the late derate on
# the lane's own clock path. Flat timing of run t3 read lane 4's sample inputs about 10 ps worse than its
# view did, so these inputs are repaired 10 ps beyond the margin that the other paths get.
set_input_delay {*}$outside -min -10 [get_ports {in_data[*] in_valid}]
repair_timing -hold -hold_margin 8

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# STALE WIRES
set changed_cells 0
set stale {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set stale [$net getName] 1 }
  }
}
dict for {name pins} [pin_sets $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set stale $name 1 }
}
foreach name [dict keys $stale] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] new cells, $changed_cells new,\
  resized or moved, [dict size $stale] nets to route again"
global_route -end_incremental

# FULL REROUTE
# Kept wires did not survive the edits: detailed routing of the edited database reached 1.9 million
# violations in its first pass, where the unedited lane read the same way had 160 (runs/lane_eco.rst).
# Every signal net therefore loses its wires and is routed again on guides from a fresh global route.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $destroyed nets lose their wires"
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
