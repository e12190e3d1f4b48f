source $::env(TOP_CLOCK_REPORT_TCL)

# A delay line grows and shrinks at its start, beside the lane pin, so that
# its last buffer and the registers' tree stay where they are.
proc delay_line_add { index } {
  lassign [lindex $::top_delay_lines $index] name buffers
  set block [ord::get_db_block]
  set first [lindex $buffers 0]
  set number 1
  while { [$block findInst ${name}_$number] ne "NULL" } {
    incr number
  }
  set inst [odb::dbInst_create $block [$first getMaster] ${name}_$number]
  $inst setLocation {*}[$first getLocation]
  $inst setOrient [$first getOrient]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_${number}_clk]
  $net setSigType CLOCK
  set input [$first findITerm A]
  set tap_net [$input getNet]
  $input disconnect
  $input connect $net
  [$inst findITerm A] connect $tap_net
  [$inst findITerm Y] connect $net
  lset ::top_delay_lines $index 1 [linsert $buffers 0 $inst]
}

proc delay_line_remove { index } {
  lassign [lindex $::top_delay_lines $index] name buffers
  if { [llength $buffers] < 2 } {
    return
  }
  lassign $buffers first second
  set tap_net [[$first findITerm A] getNet]
  set net [[$first findITerm Y] getNet]
  [$second findITerm A] disconnect
  [$second findITerm A] connect $tap_net
  odb::dbInst_destroy $first
  odb::dbNet_destroy $net
  lset ::top_delay_lines $index 1 [lrange $buffers 1 end]
}

# Each line's error at slow and fast: its registers' mean arrival less the
# lane pins' mean arrival and the lanes' own insertion.
proc delay_line_errors { insertion } {
  estimate_parasitics -placement
  set lanes [clock_spread [lane_clock_pins]]
  set errors {}
  foreach line $::top_delay_lines {
    lassign $line name buffers
    set spread [clock_spread [clock_sinks [[[lindex $buffers 0] findITerm Y] getNet]]]
    set error {}
    foreach corner {slow fast} {
      lappend error [expr { [lindex [dict get $spread $corner] 0] - [lindex [dict get $lanes $corner] 0] \
        - [dict get $insertion $corner] }]
    }
    lappend errors $error
  }
  return $errors
}

proc worse { error } {
  return [tcl::mathfunc::max {*}[lmap value $error { expr { abs($value) } }]]
}

# CLOCK WIRES
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# DELAY LINES
# One added stage gives each line's delay per stage at both corners. The
# length that best meets both corners follows, and a last pass moves each
# line one stage while that lowers its worse error.
set insertion [lane_insertion $::env(TOP_LANE_INSERTION)]
set ::top_delay_lines [delay_lines]
set before [delay_line_errors $insertion]
for { set i 0 } { $i < [llength $::top_delay_lines] } { incr i } {
  delay_line_add $i
}
set after [delay_line_errors $insertion]
for { set i 0 } { $i < [llength $::top_delay_lines] } { incr i } {
  set stage [lmap x [lindex $after $i] y [lindex $before $i] { expr { $x - $y } }]
  if { [tcl::mathfunc::min {*}$stage] <= 0 } {
    utl::error FLW 953 "A stage of [lindex $::top_delay_lines $i 0] adds no delay."
  }
  set best 2
  set best_error [worse [lindex $after $i]]
  for { set count 1 } { $count <= 200 } { incr count } {
    set error [lmap e [lindex $after $i] d $stage { expr { $e + ($count - 2) * $d } }]
    if { [worse $error] < $best_error } {
      set best $count
      set best_error [worse $error]
    }
  }
  for { set count 2 } { $count < $best } { incr count } {
    delay_line_add $i
  }
  for { set count 2 } { $count > $best } { incr count -1 } {
    delay_line_remove $i
  }
}
set errors [delay_line_errors $insertion]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set moved {}
  for { set i 0 } { $i < [llength $::top_delay_lines] } { incr i } {
    lassign [lindex $errors $i] slow fast
    if { $slow > 0 && $fast > 0 && [llength [lindex $::top_delay_lines $i 1]] > 1 } {
      delay_line_remove $i
      lappend moved $i remove add
    } elseif { $slow < 0 && $fast < 0 } {
      delay_line_add $i
      lappend moved $i add remove
    }
  }
  if { [llength $moved] == 0 } {
    break
  }
  set next [delay_line_errors $insertion]
  foreach {i done undo} $moved {
    if { [worse [lindex $next $i]] >= [worse [lindex $errors $i]] } {
      delay_line_$undo $i
      lset next $i [lindex $errors $i]
    }
  }
  set errors $next
}
foreach line $::top_delay_lines error $errors {
  utl::info FLW 954 [format "%s: %d stages, error %.1f ps slow, %.1f ps fast." [lindex $line 0] \
    [llength [lindex $line 1]] {*}$error]
}

detailed_placement -max_displacement {400 400}
global_connect
estimate_parasitics -placement
clock_report "after the tree"

# AHB TEST CLOCK
# In shift mode the AHB tree takes scan_clk from the core tree. Its mux input
# moves to the core tree's net in the west end whose arrival, plus the AHB
# tree's own insertion, comes nearest the core registers' mean arrival at
# both corners. The functional constraints hold test_mode at 0, so the
# functional clocks do not see the connection.
set block [ord::get_db_block]
set core_root [[[$block findInst clock_trunk_0] findITerm A] getNet]
set test_inputs {}
foreach iterm [$core_root getITerms] {
  if { [$iterm isInputSignal] && [string match *ahb_clock_mux* [[$iterm getInst] getName]] } {
    lappend test_inputs $iterm
  }
}
if { [llength $test_inputs] != 1 } {
  utl::error FLW 962 "The core clock reaches [llength $test_inputs] inputs of the AHB clock mux, not one."
}
set test_input [lindex $test_inputs 0]
set ahb_mux ""
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  if { [string match *ahb_clock_mux* [[$iterm getInst] getName]] } {
    set ahb_mux $iterm
  }
}
if { $ahb_mux eq "" } {
  utl::error FLW 965 "hclk reaches no AHB clock mux."
}
set ahb_mux_input [sta::find_pin [$ahb_mux getName]]
set ahb_root [[[$ahb_mux getInst] findITerm Y] getNet]
set ahb_spread [clock_spread [clock_sinks $ahb_root] hclk]
set ahb_entry [clock_arrival $ahb_mux_input hclk]
set lanes [clock_spread [lane_clock_pins]]
set target {}
foreach corner {slow fast} {
  set ahb_insertion [expr { [lindex [dict get $ahb_spread $corner] 0] - [dict get $ahb_entry $corner] }]
  dict set target $corner [expr { [lindex [dict get $lanes $corner] 0] + [dict get $insertion $corner] - $ahb_insertion }]
}

set lane_x0 ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ($lane_x0 eq "" || [[$inst getBBox] xMin] < $lane_x0) } {
    set lane_x0 [[$inst getBBox] xMin]
  }
}
set best ""
set best_error ""
set pending [list $core_root]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    lappend pending $output
    if { [lindex [$inst getLocation] 0] >= $lane_x0 } {
      continue
    }
    set arrival [clock_arrival [sta::find_pin [[$inst findITerm Y] getName]]]
    set error [worse [lmap corner {slow fast} { expr { [dict get $arrival $corner] - [dict get $target $corner] } }]]
    if { $best eq "" || $error < $best_error } {
      set best $output
      set best_error $error
    }
  }
}
if { $best eq "" } {
  utl::error FLW 963 "No core clock net in the west end for the AHB test clock."
}
$test_input disconnect
$test_input connect $best
estimate_parasitics -placement
utl::info FLW 964 [format "AHB test clock from %s, %.1f ps from the target %.1f ps (slow) and %.1f ps (fast)." \
  [$best getName] $best_error [dict get $target slow] [dict get $target fast]]

# SCAN ENABLE
# The functional constraints hold scan_en at 0, so no repair has buffered its
# 2,000 loads, and it switches in the shift mode. The constraints read below
# hold it again.
unset_case_analysis [get_ports scan_en]
repair_design_helper

# REPAIR AGAINST THE TREE
# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree exists. ORFS has unset SDC_FILE by now.
read_sdc $::env(TOP_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
slack_report "before repair"
# HOLD BUFFERS IN LVT
# The resizer picks its hold buffer by delay per area, which is BUFx2 in RVT.
# With the derates, each ps that it adds to a sample input at the fast corner
# then costs about 2.5 ps of setup at the slow corner, and the repair stopped
# with lane 0's in_data 20 ps short. The LVT buffers cost less setup per ps.
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]
# The sample inputs' hold at the fast corner takes a few buffers each, more
# than the resizer's default share of new buffers allows. Setup keeps 20 ps
# here for the longer wires of global routing, or the repair there removes
# the hold buffers again.
repair_timing_helper -max_buffer_percent 100 -setup_margin 20
# A buffer that repair puts into a blocked channel may be 150 um from the
# nearest free row, beyond the legalizer's default reach of about 27 um.
detailed_placement -max_displacement {400 400}
check_placement -verbose
# The resizer's buffers join the supply nets; the stock flow connects them only later.
global_connect
estimate_parasitics -placement
slack_report "after repair"
clock_report "after repair"
