# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocked the SRAMs apart from the
# registers that feed and capture them. The pins leave the clock net here, and after the tree is built
# each SRAM gets a buffer of its own in parallel with the nearest register leaf.
set ::lane_ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach term_name {rclk wclk} {
    set iterm [$inst findITerm $term_name]
    lappend ::lane_ram_clock_pins [list [$inst getName] $term_name]
    $iterm disconnect
  }
}
puts "Disconnected [llength $::lane_ram_clock_pins] SRAM clock pins before the tree"
