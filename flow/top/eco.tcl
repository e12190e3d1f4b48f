source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_base.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_base.spef
}
source $::env(TOP_CLOCK_REPORT_TCL)
slack_report "routed top before the ECO"

# HOLD BUDGETS OF BOTH MODES
# Shift mode runs the same core tree from scan_clk, and hold does not depend on the period, so this
# session also times the scan paths: scan_en is left free and the scan inputs are timed against clk.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}] -to [get_clocks clk]
# The lane's FF view carries no derates, and flat timing of run t4 read the lanes' sample inputs up to
# 6 ps worse than the view did. Shift mode reads them 1.3 ps worse than func, and flat timing of run t5
# read scan_in[0] into lane 0 4.8 ps worse than the view. The inputs into the lanes are therefore
# repaired 10 ps beyond the margin that the other paths get.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -10 [get_ports {in_data[*] in_valid[*] scan_in[*]}]
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# SNAPSHOT
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# SLEW REPAIR
# The estimates of the earlier repairs can miss a long routed net: on run t6 the 333 um net into lane 7's
# second reset stage, driven by one large inverter, read 463 ps here and 774 ps at sign-off.
set_dont_use $::env(DONT_USE_CELLS)
report_check_types -max_slew -max_capacitance -violators
repair_design

# HOLD REPAIR
# LVT hold buffers, as after the tree and at global routing. A new net has no parasitics until it is
# routed, so the margin also covers the wire that it gains.
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]
repair_timing -hold -hold_margin 8 -max_buffer_percent 100

# CHANNEL BLOCKAGES
# The channels between the lanes take no cell. Blockages keep the new buffers out of them during
# legalization and stop short of the end caps, as after the tree.
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lane_boxes [$inst getBBox]
  }
}
set lane_boxes [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $lane_boxes]
set channel_blockages {}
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
    lappend channel_blockages [odb::dbBlockage_create $block $x0 [$west yMin] $x1 [$west yMax]]
  }
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    continue
  }
  lassign [dict get $cells_before $name] master location status
  if { $master eq [[$inst getMaster] getName] && $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {400 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation] } {
    incr moved
  }
}
utl::info FLW 980 "ECO: [expr { [llength [$block getInsts]] - [dict size $cells_before] }] new cells,\
  $moved cells moved."

# FULL REROUTE
# As on the lane, every signal net loses its wires and is routed again on guides from a fresh global
# route, since detailed routing of kept wires around edits did not converge there.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 981 "ECO: $destroyed nets lose their wires."
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# ESTIMATE
# The new cells with global-route wires, before detailed routing.
estimate_parasitics -global_routing
slack_report "after the ECO, global-route wires"
report_checks -path_delay min -group_path_count 5 -format end -digits 1

write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
