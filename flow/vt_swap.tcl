# VT SWAP ON THE ROUTED DATABASE
# The flow does not repair after detailed routing, whose wires leave a few
# setup misses at SS and hold misses at FF. A cell swapped for its twin of
# another Vt keeps its footprint and pins, so every wire stays as routed.
# Setup misses take SLVT twins of their cells, hold misses RVT twins of their
# LVT cells, and a round that makes the other check worse is undone.
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# PARASITICS
# Extraction runs in a session of its own on the stage's input database.
# Extracting this session's database rewrote its wires, and the DEF written
# from it then lost eleven 3 nm M2 stubs that the GDS needs.
set spef $::env(RESULTS_DIR)/6_vt_swap.spef
set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
exec env LANE_ODB=$::env(RESULTS_DIR)/6_1_fill.odb LANE_RCX_RULES=$::env(RCX_RULES) LANE_SPEF=$spef \
  $openroad -no_init -exit [file dirname [info script]]/lane/extract.tcl > $::env(LOG_DIR)/6_vt_swap_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS AGAIN
# The SDC that the flow wrote carries port budgets from the clock arrivals
# estimated at the tree. Sign-off takes them from the extracted tree, which on
# run r7 made sample-input hold 11 ps worse, so the level's own SDC is read
# again once the parasitics are in.
set ::clock_tree_built 1
source $::env(VT_SWAP_SDC)

proc worst_slack { side corner } {
  set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  return [expr { [get_property $path slack] * 1.0 }]
}

# Standard cells of the violating paths whose twin exists, clock cells left out.
proc swap_candidates { side corner from to } {
  set candidates {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [dict exists $candidates $name] } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if { ![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" twin] || [[ord::get_db] findMaster $twin] eq "NULL" } {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set clock 1
        }
      }
      if { !$clock } {
        dict set candidates $name [list $master $twin]
      }
    }
  }
  return $candidates
}

proc swap_cells { cells direction } {
  dict for {name masters} $cells {
    replace_cell $name [lindex $masters [expr { $direction eq "forward" ? 1 : 0 }]]
  }
}

set report [open $::env(REPORTS_DIR)/vt_swap.rpt w]
set start_setup [worst_slack max slow]
set start_hold [worst_slack min fast]
puts $report [format "start: setup %.1f ps at SS, hold %.1f ps at FF" $start_setup $start_hold]
set touched {}

# SETUP
for { set round 1 } { $round <= 8 && [worst_slack max slow] < 0 } { incr round } {
  set cells {}
  dict for {name masters} [swap_candidates max slow L SL] {
    dict set cells $name $masters
  }
  dict for {name masters} [swap_candidates max slow R SL] {
    dict set cells $name $masters
  }
  if { [dict size $cells] == 0 } {
    break
  }
  swap_cells $cells forward
  set hold [worst_slack min fast]
  if { $hold < min(0.0, $start_hold) } {
    swap_cells $cells back
    puts $report [format "setup round %d: %d cells undone, hold fell to %.1f ps" $round [dict size $cells] $hold]
    break
  }
  set touched [dict merge $touched $cells]
  puts $report [format "setup round %d: %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [dict size $cells] \
    [worst_slack max slow] $hold]
}

# HOLD
set setup_floor [expr { min(0.0, [worst_slack max slow]) }]
for { set round 1 } { $round <= 8 && [worst_slack min fast] < 0 } { incr round } {
  set cells [swap_candidates min fast L R]
  foreach name [dict keys $cells] {
    if { [dict exists $touched $name] } {
      dict unset cells $name
    }
  }
  if { [dict size $cells] == 0 } {
    break
  }
  swap_cells $cells forward
  set setup [worst_slack max slow]
  if { $setup < $setup_floor } {
    swap_cells $cells back
    puts $report [format "hold round %d: %d cells undone, setup fell to %.1f ps" $round [dict size $cells] $setup]
    break
  }
  set touched [dict merge $touched $cells]
  puts $report [format "hold round %d: %d cells to RVT, setup %.1f ps, hold %.1f ps" $round [dict size $cells] \
    $setup [worst_slack min fast]]
}

# SLEW
# Drivers of nets that break the slew limit take their SLVT twin, which
# drives harder from the same footprint. Clock and register cells stay.
proc slew_drivers { } {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [sta::find_pin [string map {\\ ""} $name]]
    if { $pin eq "NULL" } {
      utl::warn FLW 971 "Slew round: no pin named $name."
      continue
    }
    if { [$pin is_top_level_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        dict set drivers [[$candidate getInst] getName] [$candidate getInst]
      }
    }
  }
  return [dict values $drivers]
}

proc slew_count { } {
  return [sta::max_slew_violation_count]
}

set hold_floor [expr { min(0.0, [worst_slack min fast]) }]
set setup_floor [expr { min(0.0, [worst_slack max slow]) }]
for { set round 1 } { $round <= 3 && [slew_count] > 0 } { incr round } {
  set cells {}
  foreach inst [slew_drivers] {
    set master [[$inst getMaster] getName]
    if { [dict exists $touched [$inst getName]] || [regexp {^(SDF|DFF|DLL|ICG)} $master] } {
      continue
    }
    if { [regsub {_ASAP7_75t_(L|R)$} $master "_ASAP7_75t_SL" twin] && [[ord::get_db] findMaster $twin] ne "NULL" } {
      dict set cells [$inst getName] [list $master $twin]
    }
  }
  if { [dict size $cells] == 0 } {
    break
  }
  set before [slew_count]
  swap_cells $cells forward
  set setup [worst_slack max slow]
  set hold [worst_slack min fast]
  if { [slew_count] >= $before || $setup < $setup_floor || $hold < $hold_floor } {
    swap_cells $cells back
    puts $report [format "slew round %d: %d cells undone, slew misses %d, setup %.1f ps, hold %.1f ps" $round \
      [dict size $cells] $before $setup $hold]
    break
  }
  set touched [dict merge $touched $cells]
  puts $report [format "slew round %d: %d drivers to SLVT, slew misses %d to %d" $round [dict size $cells] $before [slew_count]]
}

puts $report [format "end: setup %.1f ps at SS, hold %.1f ps at FF, %d cells swapped" \
  [worst_slack max slow] [worst_slack min fast] [dict size $touched]]
dict for {name masters} $touched {
  puts $report "$name [lindex $masters 0] [lindex $masters 1]"
}
close $report
file delete $spef
utl::info FLW 966 "Vt swap: [dict size $touched] cells, report $::env(REPORTS_DIR)/vt_swap.rpt."
