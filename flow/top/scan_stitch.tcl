source $::env(TOP_SCAN_TCL)

# CHAIN 8
# The shared stitcher numbers its chains from 0 and finds their ports by name.
# Chain 8's ports take chain 0's names while it runs, and give them back after.
set block [ord::get_db_block]
set swaps {}
foreach side {in out} {
  set lane_port [$block findBTerm "scan_$side\[0\]"]
  set top_port [$block findBTerm "scan_$side\[8\]"]
  if { $lane_port eq "NULL" || $top_port eq "NULL" } {
    utl::error FLW 914 "Ports scan_$side\[0\] and scan_$side\[8\] are both needed."
  }
  if { [$top_port getNet] eq "NULL" } {
    $top_port connect [odb::dbNet_create $block "scan_${side}_top"]
  }
  $lane_port rename "scan_${side}_lanes"
  $top_port rename "scan_$side\[0\]"
  lappend swaps [list $lane_port "scan_$side\[0\]" $top_port "scan_$side\[8\]"]
}
set failed [catch {
  scan_stitch_chains 1 $::env(TOP_SCAN_REPORT) $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)
} message]
foreach swap $swaps {
  lassign $swap lane_port lane_name top_port top_name
  $top_port rename $top_name
  $lane_port rename $lane_name
}
if { $failed } {
  utl::error FLW 915 "Stitching chain 8 failed: $message"
}
estimate_parasitics -placement
