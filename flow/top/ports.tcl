# PORT BUFFERS
# buffer_ports skips inputs that the SDC holds by case analysis (test_mode and
# scan_en, which switch in the shift mode) and scan_in[8], which drives
# nothing until chain 8 is stitched. Each such input gets its buffer here;
# the clock ports get theirs from the clock tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  set x [expr { $x / double($dbu) + 3.5 }]
  set y [expr { $y / double($dbu) }]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name [regsub -all {\W} $name _]_port_buffer
  incr added
}
utl::info FLW 908 "Inserted $added port buffers that buffer_ports left out."
