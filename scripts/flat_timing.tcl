set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set project $::env(FLAT_PROJECT)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set started [clock seconds]

proc fail {message} {
  puts "FAIL: $message"
  puts "flat_timing: FAIL, the input could not be read"
  exit 1
}

proc step {name} {
  set memory [exec grep VmHWM /proc/[pid]/status]
  puts "== $name, [expr {[clock seconds] - $::started}] s, peak [lindex $memory 1] kB"
}

proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "$command: $message" }
  return $text
}

# INPUTS
set netlists [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)]
set lane_spef $::env(FLAT_LANE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $project/constraints/mactan_$mode.sdc
foreach file [concat $netlists $lane_spef $top_spef $sdc] {
  if {![file isfile $file]} { fail "$file is missing" }
}
if {$mode ni {func shift}} { fail "mode $mode is not func or shift" }
if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "corner $corner is not slow, typical or fast" }
set process [dict get {slow SS typical TT fast FF} $corner]
puts "flat_timing corner $corner ($process) mode $mode"

# LIBERTY
suppress_msg 1212
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes mactan]} { fail "linking mactan left undefined modules or cells" }
set lanes [get_cells -filter "ref_name == mactan_lane" *]
if {[llength $lanes] != 8} { fail "mactan has [llength $lanes] lane instances, not 8" }
set lane_names {}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} { fail "[get_full_name $lane] is a black box" }
  lappend lane_names [get_full_name $lane]
}
set unmapped 0
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    if {[incr unmapped] <= 10} { puts "no Liberty cell for [get_full_name $instance]" }
  }
}
if {$unmapped} { fail "$unmapped leaf instances have no Liberty cell" }
puts "lanes: [join $lane_names {, }]"
puts "leaf instances: [sta::network_leaf_instance_count]"
step linked

# PARASITICS
# A name that the reader can't find means that the SPEF was written from another netlist.
proc read_parasitics {args} {
  set text [report_text [list read_spef {*}$args]]
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    puts [join [lrange [split $text "\n"] 0 9] "\n"]
    fail "read_spef $args gave $warnings warnings"
  }
}
# The top's file goes first. OpenSTA merges each lane's port nets into the top net that they continue, but
# reading a top net afresh replaces everything that the lanes added to it.
# The lanes' nets are reduced to the delay calculator's pi models as they are read, which saves 2 GB. A port
# net stays whole in its top net, whose model is reduced again with each lane read. On the placed databases
# every slack, total and path report came out the same as from unreduced networks.
read_parasitics $top_spef
foreach lane $lane_names {
  read_parasitics -reduce -path $lane $lane_spef
}
step parasitics

# A driver that no SPEF reaches, or whose network misses some of its loads, stops the run. A driver with no
# load has no wire to extract.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { fail "the annotation report names $name, which is no pin or port" }
    set pin [[sta::top_instance] find_pin [get_name $port]]
  }
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} { set found 1 }
  }
  $pins finish
  return $found
}
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
set section ""
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    lappend $section $pin
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {$section ne "partial"} { fail "report_parasitic_annotation gave no summary" }
set dangling 0
set by_level {}
foreach pin $missing {
  if {![has_loads $pin]} {
    incr dangling
    continue
  }
  set level top
  foreach lane $lane_names {
    if {[string first "$lane/" [string map {\\ {}} $pin]] == 0} { set level $lane }
  }
  dict lappend by_level $level $pin
}
puts "drivers without load or parasitics: $dangling"
dict for {level pins} $by_level {
  puts "drivers without parasitics in $level: [llength $pins], first [lindex $pins 0]"
}
foreach pin [lrange $partial 0 9] {
  puts "driver with loads missing from its parasitics: $pin"
}
if {[dict size $by_level] || [llength $partial]} {
  fail "[llength [concat {*}[dict values $by_level]]] loaded drivers have no parasitics and [llength $partial] miss some loads"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The SRAMs have only a typical view. The top's constraints need no derate for them, since at the top they
# sit inside the lanes' views, so they take the lane constraints' 10% here.
set history_ram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $history_ram
set_timing_derate -late -cell_delay 1.10 $history_ram
set_timing_derate -late -cell_check 1.10 $history_ram
step constraints

# SUMMARY
set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns [format %.1f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
set unconstrained_text [report_text {check_setup -unconstrained_endpoints -verbose}]
set unconstrained 0
if {[string trim $unconstrained_text] ne ""
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $unconstrained_text -> unconstrained]} {
  fail "unparsed check_setup report: [lindex [split [string trim $unconstrained_text] \n] 0]"
}
step timed

# BOUNDARY PATHS
# Two -through lists of the lanes' own pins never match, since a wire from one lane to the next is one timing edge
# that crosses both. The boundary is therefore marked by the leaf cells inside each lane: the drivers of its
# outputs and the loads of its inputs.
proc lane_leaves {hpin lane want} {
  set found {}
  set pins [$hpin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical] || [string first "$lane/" [get_full_name $pin]] != 0} continue
    if {$want eq "load" ? [$pin is_load] : [$pin is_driver]} { lappend found $pin }
  }
  $pins finish
  return $found
}
proc in_top {pin} {
  foreach lane $::lane_names {
    if {[string first "$lane/" [get_full_name $pin]] == 0} { return 0 }
  }
  return 1
}
set lane_loads {}
set lane_drivers {}
foreach lane $lanes {
  set name [get_full_name $lane]
  foreach pin [get_pins -of_objects $lane] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_full_name $pin] ne "$name/clk"} {
      lappend lane_loads {*}[lane_leaves $pin $name load]
    } elseif {$direction eq "output"} {
      lappend lane_drivers {*}[lane_leaves $pin $name driver]
    }
  }
}
set top_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {[in_top $pin]} { lappend top_starts $pin }
}
puts "lane output drivers [llength $lane_drivers], lane input loads [llength $lane_loads],\
  top startpoints [llength $top_starts]"

# Every path out of a lane ends either in a lane, having entered it, or in the top. The worst path to each
# endpoint, sorted, gives both. Paths from the top are found by their own search, which takes minutes, since
# the top's reset and test nets reach every register of every lane.
# find_timing_paths frees the paths of its previous call, so each result is read at once.
proc path_row {path_end} {
  if {$path_end eq ""} { return [list none "No path.\n"] }
  return [list [format %.1f [get_property $path_end slack]] [report_text [list sta::report_path_ends [list $path_end]]]]
}
set boundary {}
set all_ends 10000000
foreach delay {max min} {
  set path_ends [find_timing_paths -path_delay $delay -through $lane_drivers -sort_by_slack \
    -group_path_count $all_ends -endpoint_path_count 1]
  if {[llength $path_ends] >= $all_ends} { fail "more than $all_ends endpoints behind the lanes' outputs" }
  set to_lane ""
  set to_top ""
  foreach path_end $path_ends {
    set which [expr {[in_top [get_property $path_end endpoint]] ? "to_top" : "to_lane"}]
    if {[set $which] eq ""} { set $which $path_end }
    if {$to_lane ne "" && $to_top ne ""} break
  }
  dict set boundary lane_to_lane $delay [path_row $to_lane]
  dict set boundary lane_to_top $delay [path_row $to_top]
  set path_ends [find_timing_paths -path_delay $delay -from $top_starts -through $lane_loads -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  dict set boundary top_to_lane $delay [path_row [lindex $path_ends 0]]
}
step boundary

puts ""
puts "== flat timing, $corner corner, $mode mode (ps)"
puts [format "%-16s %12s %14s" check wns tns]
puts [format "%-16s %12s %14s" setup $setup_wns $setup_tns]
puts [format "%-16s %12s %14s" hold $hold_wns $hold_tns]
puts [format "%-16s %12s" unconstrained $unconstrained]
puts ""
puts [format "%-16s %12s %12s" paths setup hold]
foreach name {lane_to_lane top_to_lane lane_to_top} {
  puts [format "%-16s %12s %12s" $name [lindex [dict get $boundary $name max] 0] [lindex [dict get $boundary $name min] 0]]
}

# CHECKS
set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}
puts ""
check {$setup_wns >= 0} "setup WNS $setup_wns ps, TNS $setup_tns ps"
check {$hold_wns >= 0} "hold WNS $hold_wns ps, TNS $hold_tns ps"
foreach name {lane_to_lane top_to_lane lane_to_top} {
  foreach {delay label} {max setup min hold} {
    set slack [lindex [dict get $boundary $name $delay] 0]
    if {$slack eq "none"} {
      check 0 "$name $label: no path found"
    } else {
      check {$slack >= 0} "$name $label slack $slack ps"
    }
  }
}
check {$unconstrained == 0} "$unconstrained unconstrained endpoints"

# REPORTS
foreach delay {max min} {
  puts "\n== worst $delay paths"
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format end
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
}
foreach name {lane_to_lane top_to_lane lane_to_top} {
  foreach delay {max min} {
    puts "\n== worst $name $delay path"
    puts [lindex [dict get $boundary $name $delay] 1]
  }
}
puts "\n== unconstrained endpoints"
puts $unconstrained_text
step done

if {$failures} {
  puts "flat_timing: FAIL at $corner $mode, $failures checks failed"
  exit 1
}
puts "flat_timing: PASS at $corner $mode"
