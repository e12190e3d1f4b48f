set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each pin joins the leaf net, driven by a tree buffer on the ungated clock, whose driver is nearest.
set root_net [[[$block findBTerm clk] getNet] getName]
set leaf_drivers {}
set pending [list [$block findNet $root_net]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match "BUF*" $master_name] || [string match "INV*" $master_name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[string match "*DFF*" $master_name] || [string match "SDF*" $master_name]} {
      set has_register 1
    }
  }
  if {$has_register} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend leaf_drivers [list $net [$iterm getInst]]
      }
    }
  }
}
puts "Register leaves on the ungated clock: [llength $leaf_drivers]"
if {[llength $leaf_drivers] == 0} {
  error "no register leaf on the ungated clock"
}

# Each SRAM gets a buffer of its own beside its clock pins, in parallel with the nearest register leaf's
# driver. Hung on a register leaf directly, the pins' 50 fF and the wire to them set the worst clock slew
# of the lane (80 to 89 ps at SS in run r8, after the leaf drivers were upsized).
set ram_pins {}
foreach entry $::lane_ram_clock_pins {
  lassign $entry inst_name term_name
  dict lappend ram_pins $inst_name $term_name
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set buffer_index 0
dict for {inst_name term_names} $ram_pins {
  set inst [$block findInst $inst_name]
  set pin_x 0
  set pin_y 0
  foreach term_name $term_names {
    set pin_box [[$inst findITerm $term_name] getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $term_names]}]
    incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $term_names]}]
  }
  set best_driver ""
  set best_distance -1
  foreach leaf $leaf_drivers {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_driver $driver
    }
  }
  set source_net ""
  foreach iterm [$best_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set source_net [$iterm getNet]
    }
  }
  if {$source_net eq "" || $source_net eq "NULL"} {
    error "leaf driver [$best_driver getName] has no input net"
  }
  set buffer [odb::dbInst_create $block $buffer_master ram_clock_buffer_$buffer_index]
  set ram_net [odb::dbNet_create $block ram_clock_$buffer_index]
  $ram_net setSigType CLOCK
  incr buffer_index
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $ram_net
    }
  }
  foreach term_name $term_names {
    [$inst findITerm $term_name] connect $ram_net
  }
  $buffer setOrient R0
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock pins on %s, fed from %s beside leaf driver %s, %.1f um away" $inst_name \
    [$buffer getName] [$source_net getName] [$best_driver getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# REPAIR AGAINST THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree exists.
# ORFS has unset SDC_FILE by now, hence the lane's own name for it.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# LONG CLOCK WIRES
# The tree builder can leave a register far from the rest of its branch on an inner net of it (212.9 ps at
# SS with placement parasitics on a stream flop of run r9). Each net with a register clock pin over the
# limit gets a buffer halfway from its driver to those pins. Done here, the balancing and the repairs
# below see the branch as it will be routed.
set clock_split_limit 60.0
set clock_splits {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_split_limit} continue
  dict lappend clock_splits [get_full_name [get_nets -of_objects $pin]] $pin
}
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
    -buffer_name tree_split_$split_index
  puts [format "%s: %d pins on tree_split_%d at (%.1f, %.1f)" $net_name [llength $pins] $split_index $x $y]
  incr split_index
}
puts "Clock nets split: $split_index"
estimate_parasitics -placement

source $::env(LANE_CLOCK_BALANCE)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SCAN ENABLE
# The resizer skips a net held by case analysis, so scan_en is freed from here on. Its tree is then
# built, and hold repair also covers the shift paths into each SI pin. The SDC that this stage
# writes for the later stages keeps it free, and sign-off's modes hold it again.
unset_case_analysis [get_ports scan_en]
repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
# The resizer's buffers join the supply nets; the stock flow connects them only later.
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
