set corner $::env(TOP_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(TOP_VIEWS)

# LIBERTY OF ONE CORNER
# Each corner is written in a session of its own: with several corners loaded,
# every view would get the slow corner's clock-to-output.
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $::env(TOP_LANE_VIEWS)/mactan_lane_$corner.lib
read_db $::env(TOP_ODB)

set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ([$master isCore] || [$master isBlock]) && [get_lib_cells -quiet */[$master getName]] eq "" } {
    lappend missing [$master getName]
  }
}
set missing [lsearch -all -inline -not -regexp [lsort -unique $missing] {^(TAPCELL|FILLER|DECAP)}]
if { $missing ne "" } {
  utl::error FLW 960 "No Liberty for [join $missing {, }] at corner $corner."
}

# CONSTRAINTS WITHOUT THE PORT DRIVER
# write_timing_model would count the clock ports' driving cell into every arc.
# Derates and uncertainty are left to the level above.
set text [string map [list "\\\n" " "] [read [open $::env(TOP_SDC)]]]
set kept {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*(\S+)} $line -> command]
       && $command in {set_driving_cell set_timing_derate set_clock_uncertainty} } {
    continue
  }
  lappend kept $line
}
set views_sdc $out/mactan_views_$corner.sdc
set file [open $views_sdc w]
puts $file [join $kept "\n"]
close $file

# The parasitics go in ahead of the constraints, as sign-off reads them, so
# that at_mean_arrival picks the reference register on the extracted wires.
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name mactan_$corner -cell_name mactan $out/mactan_$corner.lib
if { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $out/mactan.lef
}
