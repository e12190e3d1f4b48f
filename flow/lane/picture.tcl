read_db $::env(LANE_REPORT_ODB)
set block [ord::get_db_block]
set boxes_file [file rootname $::env(LANE_PICTURE)].boxes
set stream [open $boxes_file w]

proc put_box {stream layer box} {
  puts $stream "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $stream die [$block getDieArea]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set layer macro
  } elseif {[regexp {^(g_section\[\d+\]|g_stream\[\d+\]|u_\w+)[./]} $name -> unit]} {
    set layer $unit
  } else {
    set layer other
  }
  put_box $stream $layer [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  put_box $stream soft_blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $stream pin $box
    }
  }
}
close $stream

# KLayout draws the picture: OpenROAD's own image writer fails without a display here.
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] picture.py] $boxes_file $::env(LANE_PICTURE) \
  >@ stdout 2>@ stderr
file delete $boxes_file
