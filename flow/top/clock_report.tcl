# The rise arrival of a clock at a pin in ps, midway between early and late, for each corner.
proc clock_arrival { pin { clock clk } } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop\\)" [$path tag] -> corner] } {
        continue
      }
      set time [expr { [$path arrival] * 1e12 }]
      if { [dict exists $found $corner $side] } {
        set time [expr { $side eq "min" ? min($time, [dict get $found $corner $side]) : max($time, [dict get $found $corner $side]) }]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  set means {}
  dict for {corner sides} $found {
    if { [dict size $sides] == 2 } {
      dict set means $corner [expr { ([dict get $sides min] + [dict get $sides max]) / 2 }]
    }
  }
  return $means
}

# Clock pins of the registers and clock gates below a net, through buffers and
# inverters. The AHB tree's test clock mux hangs on the core tree and is no sink.
proc clock_sinks { net } {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        set pin [sta::find_pin [$iterm getName]]
        if { [dict exists $registers [get_full_name $pin]] || [regexp {^ICG} [[$inst getMaster] getName]] } {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# {corner {mean early late count}} over pins, in ps.
proc clock_spread { pins { clock clk } } {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    dict for {corner time} [clock_arrival $pin $clock] {
      dict lappend times $corner $time
    }
  }
  set spread {}
  dict for {corner values} $times {
    dict set spread $corner [list [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $spread
}

# The lanes' internal insertion in ps by flow corner, from the file that the lane's database gave.
proc lane_insertion { path } {
  if { ![file exists $path] } {
    utl::error FLW 950 "No lane insertion file $path."
  }
  set insertion {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(SS|TT|FF) ([\d.]+) } $line -> lib_corner time] } {
      dict set insertion [dict get {SS slow TT typical FF fast} $lib_corner] $time
    }
  }
  close $file
  foreach corner {slow fast} {
    if { ![dict exists $insertion $corner] } {
      utl::error FLW 951 "$path gives no lane insertion for the $corner corner."
    }
  }
  return $insertion
}

proc lane_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "mactan_lane" } {
      lappend pins [sta::find_pin [[$inst findITerm clk] getName]]
    }
  }
  return $pins
}

# The delay lines by name, each with its buffers in order from the lane pin.
proc delay_lines { } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(clock_delay_\w+?)_\d+$} [$inst getName] -> name] } {
      dict lappend members $name $inst
    }
  }
  set lines {}
  dict for {name insts} $members {
    set by_input {}
    foreach inst $insts {
      dict set by_input [[[$inst findITerm A] getNet] getName] $inst
    }
    set outputs [lmap inst $insts { [[$inst findITerm Y] getNet] getName }]
    set first {}
    dict for {net inst} $by_input {
      if { $net ni $outputs } {
        lappend first $inst
      }
    }
    if { [llength $first] != 1 } {
      utl::error FLW 956 "Delay line $name has [llength $first] starts."
    }
    set buffers $first
    set next [[[[lindex $buffers end] findITerm Y] getNet] getName]
    while { [dict exists $by_input $next] } {
      lappend buffers [dict get $by_input $next]
      set next [[[[lindex $buffers end] findITerm Y] getNet] getName]
    }
    if { [llength $buffers] != [llength $insts] } {
      utl::error FLW 957 "Delay line $name is not one chain."
    }
    lappend lines [list $name $buffers]
  }
  return $lines
}

# Insertion and skew of clk at the lane pins, at the top's registers and on
# each delay line, against the lane pins plus the lanes' own insertion.
proc clock_report { title } {
  set insertion [lane_insertion $::env(TOP_LANE_INSERTION)]
  set lanes [clock_spread [lane_clock_pins]]
  puts "\n== clk tree, $title"
  puts [format "%-28s %-6s %8s %8s %8s %8s %8s %5s" group corner mean early late spread error count]
  set groups [list "lane clk pins" {}]
  foreach line [delay_lines] {
    lassign $line name buffers
    set first [lindex $buffers 0]
    lappend groups $name [clock_sinks [[$first findITerm Y] getNet]]
  }
  foreach {group pins} $groups {
    set spread [expr { $group eq "lane clk pins" ? $lanes : [clock_spread $pins] }]
    foreach corner {slow fast} {
      if { ![dict exists $spread $corner] } {
        utl::error FLW 952 "No $corner arrival at $group."
      }
      lassign [dict get $spread $corner] mean early late count
      set target [lindex [dict get $lanes $corner] 0]
      if { $group ne "lane clk pins" } {
        set target [expr { $target + [dict get $insertion $corner] }]
      }
      puts [format "%-28s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %5d" $group $corner $mean $early $late \
        [expr { $late - $early }] [expr { $mean - $target }] $count]
    }
  }
  puts [format "lane insertion: slow %.1f ps, fast %.1f ps" [dict get $insertion slow] [dict get $insertion fast]]
}

# Worst setup and hold slack at each corner.
proc slack_report { title } {
  puts "\n== slack, $title"
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      if { $path eq "" } {
        utl::error FLW 955 "No $check path at the $corner corner."
      }
      puts [format "%-5s %-5s %8.1f ps at %s" $corner $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  report_tns -digits 1
}
