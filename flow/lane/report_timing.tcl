source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_REPORT_ODB)

# The committed SDC, with a trial period in place of the base one where asked.
set period $::env(LANE_REPORT_PERIOD)
set stream [open $::env(LANE_SDC)]
set text [read $stream]
close $stream
if {![regsub {set clk_period 978\.8} $text "set clk_period $period" text]} {
  error "report: no base period in $::env(LANE_SDC)"
}
set trial_sdc [file join $::env(LANE_BUILD) trial_$period.sdc]
set stream [open $trial_sdc w]
puts $stream $text
close $stream
read_sdc $trial_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The module instance of a path's end, from the names that hierarchical synthesis keeps.
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} { return "port" }
  if {[llength $parts] == 2} { return "(lane)" }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 3)}]] /]
}

puts "PLACED TIMING, clk at $period ps, slow corner, derates and uncertainty of the SDC"
report_tns
report_wns
report_worst_slack -max

# WORST PATHS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
puts [format "%8s %5s  %-70s %s" slack depth startpoint endpoint]
set shown 0
set failing 0
set by_stage {}
foreach end $ends {
  set pins [lreverse [[$end path] pins]]
  set slack [sta::time_sta_ui [$end slack]]
  set finish_pin [$end pin]
  # The path starts at the launching register or input port, behind the clock network and its gates.
  set start_index 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[$pin is_top_level_port]} {
      if {[lsearch -exact $clock_ports [get_full_name $pin]] < 0} { set start_index $index; break }
      continue
    }
    if {[regexp {^(SDF|DFF|DLL|DHL|fakeregfile)} [get_property [$pin instance] ref_name]]} {
      set start_index $index
      break
    }
  }
  set start_pin [lindex $pins $start_index]
  set depth 0
  foreach pin [lrange $pins $start_index end] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} { incr depth }
  }
  set start [get_full_name $start_pin]
  set finish [get_full_name $finish_pin]
  if {$shown < 30} {
    puts [format "%8.1f %5d  %-70s %s" $slack $depth $start $finish]
    incr shown
  }
  if {$slack < 0} {
    set key "[unit_of $start_pin] -> [unit_of $finish_pin]"
    if {![dict exists $by_stage $key]} {
      dict set by_stage $key [list $slack $depth 0 $start $finish]
    }
    lassign [dict get $by_stage $key] worst worst_depth count example_start example_end
    dict set by_stage $key [list $worst $worst_depth [incr count] $example_start $example_end]
    incr failing
  }
}

puts "\nFAILING ENDPOINTS BY UNIT ($failing failing among the [llength $ends] worst endpoints)"
puts [format "%8s %5s %6s  %s" worst depth count "from -> to, worst path"]
foreach entry [lsort -real -index 1 [lmap {key value} $by_stage {list $key {*}$value}]] {
  lassign $entry key worst depth count example_start example_end
  puts [format "%8.1f %5d %6d  %s" $worst $depth $count $key]
  puts [format "%22s  %s -> %s" "" $example_start $example_end]
}

puts "\nWORST PATH"
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
