# GATED BRANCH BALANCING
# The tree builder balances the clock gates' branches against the free tree in coarse steps (up to
# 317 ps of skew in this lane). Each gate is brought to the mean arrival of the ungated registers:
# an early gate gets delay buffers ahead of its CLK pin, and a late one moves its CLK pin up to the
# input net of the tree buffer that drives it.

proc clock_tree_walk {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match "ICG*" $master]} {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend gates $cell
        }
      } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend pending $next
          }
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $sinks $gates]
}

proc clock_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_gate_pin {gate name} {
  return [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
}

set balance_tolerance 12.0
set balance_buffer BUFx2_ASAP7_75t_R
set balance_buffer_delay 27.0
set balance_count 0
set balance_moves 0
set balance_removed 0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set root_net [get_nets [[[$block findBTerm clk] getNet] getName]]
lassign [clock_tree_walk $root_net] ungated_sinks gates
puts "Clock balance: [llength $ungated_sinks] ungated sinks, [llength $gates] clock gates"
if {[llength $gates] == 0 || [llength $ungated_sinks] == 0} {
  error "clock balance found no gates or no ungated sinks"
}
set gate_sinks [dict create]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  lassign [clock_tree_walk [get_nets -of_objects [clock_gate_pin $gate GCLK]]] sinks nested
  if {[llength $nested] > 0 || [llength $sinks] == 0} {
    error "clock gate $gate_name has nested gates or no sinks"
  }
  dict set gate_sinks $gate_name $sinks
}

# Late gates move up first, in rounds of their own; the delay buffers for early gates follow. Taking
# a tree buffer out after insert_buffer has run in the session leaves the parasitic estimator
# inconsistent (EST-0104), so no buffer is removed once the first delay buffer is in.
for {set round 1} {$round <= 6} {incr round} {
  set phase [expr {$round <= 2 ? "late" : "early"}]
  estimate_parasitics -placement
  report_worst_slack -max
  set target [clock_mean_arrival $ungated_sinks]

  # Read every branch before the netlist changes.
  set offsets [dict create]
  set worst 0.0
  foreach gate $gates {
    set gate_name [get_full_name $gate]
    set offset [expr {$target - [clock_mean_arrival [dict get $gate_sinks $gate_name]]}]
    dict set offsets $gate_name $offset
    set worst [expr {max($worst, abs($offset))}]
    puts [format "Clock balance round %d: %s sinks %d offset %+.1f ps" $round $gate_name \
      [llength [dict get $gate_sinks $gate_name]] $offset]
  }
  lassign [clock_arrival_range [concat $ungated_sinks {*}[dict values $gate_sinks]]] earliest latest
  puts [format "Clock balance round %d: target %.1f ps, worst offset %.1f ps, sinks from %.1f to %.1f ps" \
    $round $target $worst $earliest $latest]
  if {$worst <= $balance_tolerance} {
    break
  }

  foreach gate $gates {
    set gate_name [get_full_name $gate]
    set offset [dict get $offsets $gate_name]
    set clock_pin [clock_gate_pin $gate CLK]
    if {$offset > $balance_tolerance && $phase eq "early"} {
      set buffers [expr {int(round($offset / $balance_buffer_delay))}]
      for {set i 0} {$i < $buffers} {incr i} {
        incr balance_count
        set location [lmap value [[sta::sta_to_db_inst $gate] getLocation] {expr {double($value) / $micron}}]
        insert_buffer -buffer_cell $balance_buffer -load_pins $clock_pin -location $location \
          -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
      }
    } elseif {$offset < -$balance_tolerance && $phase eq "late"} {
      set clock_net [get_nets -of_objects $clock_pin]
      set driver [get_pins -of_objects $clock_net -filter "direction == output"]
      set driver_cell [get_cells -of_objects $driver]
      set loads [get_pins -quiet -of_objects $clock_net -filter "direction == input"]
      if {![string match "BUF*" [get_property $driver_cell ref_name]]
          || [string match "clock_balance_*" [get_full_name $driver_cell]]} {
        puts "Clock balance: $gate_name is late and stays on its net"
        continue
      }
      set upper_net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
      disconnect_pin $clock_net $clock_pin
      connect_pin $upper_net $clock_pin
      if {[llength $loads] == 1} {
        delete_instance $driver_cell
        delete_net $clock_net
        incr balance_removed
      }
      incr balance_moves
    }
  }
}
puts "Clock balance: $balance_count delay buffers inserted, $balance_moves gates moved up, $balance_removed tree buffers removed"
