
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Ports matching a pattern, by bit index.
proc bus_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Track centres between low and high that keep clear of a layer's supply straps.
proc free_tracks {low high offset pitch straps origin} {
  lassign $straps width spacing strap_pitch strap_offset
  set clearance 0.1
  set tracks {}
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set centre [expr {$offset + $index * $pitch}]
    set phase [expr {fmod($centre - $origin - $strap_offset, $strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
    set covered [expr {2 * $width + $spacing}]
    if {$phase > -$clearance && $phase < $covered + $clearance} continue
    if {$phase > $strap_pitch - $clearance} continue
    lappend tracks $centre
  }
  return $tracks
}

# Evenly spread pins over the free tracks, in list order.
proc spread_pins {names tracks layer edge die_width die_height} {
  set count [llength $names]
  set available [llength $tracks]
  if {$count > $available} {
    error "floorplan: $count pins for $available free $layer tracks on the $edge edge"
  }
  set depth 0.4
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $tracks [expr {int(($index + 0.5) * $available / $count)}]]
    switch $edge {
      south { set location [list $track 0]; set size [list 0.024 $depth] }
      north { set location [list $track $die_height]; set size [list 0.024 $depth] }
      west { set location [list 0 $track]; set size [list $depth 0.032] }
      east { set location [list $die_width $track]; set size [list $depth 0.032] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# SRAMS
# Pair k stands at height k; the west SRAM is mirrored so that its pins face east, the east one faces west.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {g_stream\[(\d+)\].*u_(west|east)$} [string map {\\ ""} [$inst getName]] -> stream side]} {
    error "floorplan: SRAM [$inst getName] is not the west or east macro of a stream"
  }
  set y [microns_to_dbu [lindex $ram_y $stream]]
  if {$side eq "west"} {
    $inst setOrient MY
    $inst setLocation [microns_to_dbu $west_x] $y
  } else {
    $inst setOrient R0
    $inst setLocation [microns_to_dbu $east_x] $y
  }
  $inst setPlacementStatus FIRM
}

# SOFT BLOCKAGES
# Over the channels between stacked SRAMs and between an SRAM and the core's edge.
set west_edge [expr {$west_x + $ram_width + $halo_x}]
set east_edge [expr {$east_x - $halo_x}]
foreach channel $channels {
  lassign $channel low high
  if {$high - $low < 0.27} continue
  foreach {left right} [list $core_left $west_edge $east_edge $core_right] {
    set blockage [odb::dbBlockage_create $block [microns_to_dbu $left] [microns_to_dbu $low] \
      [microns_to_dbu $right] [microns_to_dbu $high]]
    $blockage setSoft
  }
}

# SAMPLE PINS
# Bit order from west to east; clk, rst_n and scan_en at the centre of the south edge.
set samples_in [concat [bus_ports {in_data\[*\]}] [bus_ports in_valid]]
set half [expr {[llength $samples_in] / 2}]
set south [concat [lrange $samples_in 0 [expr {$half - 1}]] [list rst_n clk scan_en] \
  [lrange $samples_in $half end]]
set north [concat [bus_ports {out_data\[*\]}] [bus_ports out_valid]]
set m5_tracks [free_tracks 0.2 [expr {$die_width - 0.2}] 0.012 0.048 $m5_straps $core_left]
spread_pins $south $m5_tracks M5 south $die_width $die_height
spread_pins $north $m5_tracks M5 north $die_width $die_height

# CHAIN PINS
# Each west pin has its east partner at the same height, and scan_in[k] sits at the height of chain k's band.
set west {}
foreach name [concat [bus_ports req_in_*] [bus_ports rsp_out_*]] {
  lappend west $name
}
set scan_in [bus_ports {scan_in\[*\]}]
set chains [llength $scan_in]
set total [expr {[llength $west] + $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set west [linsert $west [expr {int(($chain + 0.5) * $total / $chains)}] [lindex $scan_in $chain]]
}
set east {}
foreach name $west {
  set partner [string map {req_in_ req_out_ rsp_out_ rsp_in_ scan_in scan_out} $name]
  if {[$block findBTerm $partner] eq "NULL"} {
    error "floorplan: $name has no partner $partner on the east edge"
  }
  lappend east $partner
}
set m6_tracks [free_tracks [expr {$core_bottom + 0.2}] [expr {$core_top - 0.2}] 0.016 0.064 \
  $m6_straps $core_bottom]
spread_pins $west $m6_tracks M6 west $die_width $die_height
spread_pins $east $m6_tracks M6 east $die_width $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}
