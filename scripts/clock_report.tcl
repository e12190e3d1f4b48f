proc stop { text } {
  puts "clock_report: FAIL, $text"
  exit 1
}

foreach name {PLATFORM_DIR CLOCK_ODB CLOCK_SDC CLOCK_CORNER CLOCK_BUILD} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set build $::env(CLOCK_BUILD)
set odb $::env(CLOCK_ODB)
set sdcs $::env(CLOCK_SDC)
set spef [expr { [info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "" }]
set extra_libs [expr { [info exists ::env(CLOCK_EXTRA_LIBS)] ? $::env(CLOCK_EXTRA_LIBS) : "" }]
foreach file [concat $odb $sdcs $spef $extra_libs] {
  if { ![file isfile $file] } {
    stop "no file $file"
  }
}
if { $corner ni {SS TT FF} } {
  stop "corner $corner is not SS, TT or FF"
}

# LIBERTY OF ONE CORNER
# One corner a session, since a second corner loaded beside it mixes the latencies.
set libs {}
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach lib [concat $libs $extra_libs] {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "$odb holds no block"
}

set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ([$master isCore] || [$master isBlock]) && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
       && [get_lib_cells -quiet */[$master getName]] eq "" && [$master getName] ni $missing } {
    lappend missing [$master getName]
  }
}
if { $missing ne "" } {
  stop "no $corner Liberty for [join [lrange $missing 0 4] {, }]"
}

# CONSTRAINTS
# Port driver, derates and uncertainty are left out, as for the lane's views, so that the insertion is the tree's
# own from the clock port and the same figure that the top's delay lines are tuned to.
set kept {}
foreach sdc $sdcs {
  set text [string map [list "\\\n" " "] [read [open $sdc]]]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)} $line -> command]
         && $command in {set_driving_cell set_timing_derate set_clock_uncertainty} } {
      continue
    }
    lappend kept $line
  }
}
file mkdir $build
set scratch [file join $build clock_report_[file rootname [file tail [lindex $sdcs 0]]]_$corner.sdc]
set file [open $scratch w]
puts $file [join $kept "\n"]
close $file

set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $scratch
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if { $spef ne "" } {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# GROUPS
# The registers below each clock gate, reached through tree buffers and inverters; a nested gate keeps its own.
proc registers_below { net registers } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set name [$iterm getName]
      if { [dict exists $registers $name] } {
        lappend found $name
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A pin hangs on a built tree if its net is driven by a tree buffer or inverter, or by a clock gate that itself
# hangs on one. A port, a clock mux or any other cell as the driver means no tree was built there.
proc on_tree { iterm } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return 1
    }
    if { ![string match ICG* $master] } {
      return 0
    }
    set iterm [$driver findITerm CLK]
  }
  return 0
}

# Pins go by their database names, which keep the escapes that STA's names drop.
proc arrival { name } {
  set time [get_property [sta::find_pin $name] arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    return ""
  }
  return $time
}

# Names as STA prints them, without the database's escapes.
proc plain { names } {
  return [join [lmap name $names { string map {\\ ""} $name }] ", "]
}

# {count mean early late spread} of a list of arrivals in ps.
proc spread { times } {
  set count [llength $times]
  if { $count == 0 } {
    return {0 0 0 0 0}
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / $count }]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list $count $mean $early $late [expr { $late - $early }]]
}

# MACRO CLOCK PINS
# Liberty marks them, so a pin that has lost its net is still found.
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if { $port ne "" && [get_property [lindex $port 0] is_clock] } {
      lappend macro_pins $iterm
    }
  }
}

# ARRIVALS BY CLOCK
set problems {}
set clocked {}
set titles [join [lmap sdc $sdcs {file tail $sdc}] {, }]
puts "\n== clock report, [$block getName] at $corner, $titles, parasitics $parasitics"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  # STA counts a macro pin with setup checks among the registers' clock pins; macros go by their Liberty clock pins.
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # all_registers follows the netlist past case analysis. In the top's func
    # mode the AHB clock mux's test input hangs on the clk tree, so clk would
    # claim the hclk registers too.
    if { $clock_name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    dict set registers [$iterm getName] 1
    dict set clocked [$iterm getName] 1
  }
  if { [dict size $registers] == 0 } {
    lappend problems "$clock_name reaches no register"
    continue
  }

  set times {}
  set no_arrival {}
  set off_tree {}
  foreach name [dict keys $registers] {
    set time [arrival $name]
    if { $time eq "" } {
      lappend no_arrival $name
      dict unset registers $name
      continue
    }
    dict set registers $name $time
    lappend times $time
    if { ![on_tree [$block findITerm $name]] } {
      lappend off_tree $name
    }
  }
  if { [llength $no_arrival] > 0 } {
    lappend problems "$clock_name has no arrival at [llength $no_arrival] registers ([plain [lrange $no_arrival 0 2]])"
  }

  set rows {}
  set gated {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [[$inst findITerm CLK] getName]
    if { $clock_name ni [lmap c [get_property [sta::find_pin $clock_pin] clocks] {get_name $c}] } {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set below [expr { $output eq "NULL" ? {} : [registers_below $output $registers] }]
    if { [llength $below] == 0 } {
      lappend problems "clock gate [$inst getName] drives no register"
      continue
    }
    foreach name $below {
      dict set gated $name 1
    }
    lappend rows [$inst getName] [arrival $clock_pin] [lmap name $below {dict get $registers $name}]
  }
  set ungated [lmap name [dict keys $registers] {
    expr { [dict exists $gated $name] ? [continue] : [dict get $registers $name] } }]
  set rows [linsert $rows 0 "ungated registers" "" $ungated]

  set macros {}
  foreach iterm $macro_pins {
    if { [$iterm getNet] eq "NULL"
         || $clock_name ni [lmap c [get_property [sta::find_pin [$iterm getName]] clocks] {get_name $c}] } {
      continue
    }
    dict set clocked [$iterm getName] 1
    dict lappend macros [[[$iterm getInst] getMaster] getName] [arrival [$iterm getName]]
    if { ![on_tree $iterm] } {
      lappend off_tree [$iterm getName]
    }
  }
  dict for {master pins} $macros {
    set bare [lsearch -all -inline -exact $pins ""]
    if { [llength $bare] > 0 } {
      lappend problems "$clock_name has no arrival at [llength $bare] $master clock pins"
    }
    lappend rows "$master clock pins" "" [lsearch -all -inline -not -exact $pins ""]
  }

  if { [llength $off_tree] > 0 } {
    lappend problems "$clock_name has no built tree at [llength $off_tree] sinks ([plain [lrange $off_tree 0 0]])"
  }

  lassign [spread $times] count mean early late skew
  puts [format "\n%s: %d registers, insertion %.1f ps (mean), early %.1f, late %.1f, skew %.1f ps" \
    $clock_name $count $mean $early $late $skew]
  puts [format "%-64s %6s %8s %8s %8s %8s %8s %8s" group count gate mean early late spread offset]
  foreach {group gate values} $rows {
    lassign [spread $values] count group_mean group_early group_late group_spread
    if { $count == 0 } {
      puts [format "%-64s %6d" [plain [list $group]] 0]
      continue
    }
    puts [format "%-64s %6d %8s %8.1f %8.1f %8.1f %8.1f %+8.1f" [plain [list $group]] $count \
      [expr { $gate eq "" ? "-" : [format %.1f $gate] }] $group_mean $group_early $group_late $group_spread \
      [expr { $group_mean - $mean }]]
  }
}

# SINKS WITHOUT A CLOCK
set unclocked [lmap pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  expr { [[[$iterm getInst] getMaster] isBlock] || [dict exists $clocked [$iterm getName]] ? [continue] : [$iterm getName] } }]
if { [llength $unclocked] > 0 } {
  lappend problems "[llength $unclocked] registers without a clock ([plain [lrange $unclocked 0 2]])"
}
set unclocked [lmap iterm $macro_pins {
  expr { [dict exists $clocked [$iterm getName]] ? [continue] : [$iterm getName] } }]
if { [llength $unclocked] > 0 } {
  lappend problems "[llength $unclocked] macro clock pins without a clock ([plain [lrange $unclocked 0 2]])"
}

puts ""
foreach problem $problems {
  puts "FAIL: $problem"
}
if { [llength $problems] > 0 } {
  puts "clock_report: FAIL at $corner, [llength $problems] of the checks above"
  exit 1
}
puts "clock_report: PASS at $corner, every register of every clock reached through a built tree"
