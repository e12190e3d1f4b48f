# CLOCK TRIM ON THE ROUTED TOP
# The tree was balanced with estimated wires. On run t2 the extracted tree
# put lanes 4 and 5 20 ps behind the other lane pins and the west-end
# registers 43 ps (SS) and 27 ps (FF) ahead of the lanes' own registers,
# which broke hold on the sample inputs at FF. The buffers of the binary
# tree, of the delay lines and of the west route are given the Vt that
# balances them again. A Vt twin keeps its footprint and pins, so no wire
# changes.
source $::env(TOP_CLOCK_REPORT_TCL)
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# PARASITICS
# Extracted in a session of its own from the stage's input database, as the
# Vt swap does after this.
set trim_spef $::env(RESULTS_DIR)/6_clock_trim.spef
set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
exec env LANE_ODB=$::env(RESULTS_DIR)/6_1_fill.odb LANE_RCX_RULES=$::env(RCX_RULES) LANE_SPEF=$trim_spef \
  $openroad -no_init -exit [file dirname [file dirname [info script]]]/lane/extract.tcl > $::env(LOG_DIR)/6_clock_trim_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $trim_spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Hook scripts run inside a procedure, so what the procedures share is global.
set ::trim_flavors {L R SL}
set ::trim_insertion [lane_insertion $::env(TOP_LANE_INSERTION)]

proc trim_flavor { inst } {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

proc trim_set { inst flavor } {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor" twin
  replace_cell [$inst getName] $twin
}

# {corner {ps ...}}: arrivals at the pins, one list a corner.
proc trim_arrivals { pins } {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    dict for {corner time} [clock_arrival $pin] {
      dict lappend found $corner $time
    }
  }
  return $found
}

proc trim_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Worst lane pin spread over the corners.
proc trim_lane_cost { } {
  set cost 0.0
  dict for {corner times} [trim_arrivals $::trim_lane_pins] {
    set cost [expr { max($cost, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) }]
  }
  return $cost
}

# Worst error of a line's registers over the corners. Every change lies
# upstream of all the line's registers, so one register stands for their
# mean by a fixed offset.
proc trim_line_cost { reference offset target } {
  set cost 0.0
  dict for {corner times} [trim_arrivals [list $reference]] {
    set error [expr { [lindex $times 0] + [dict get $offset $corner] - [dict get $target $corner] }]
    set cost [expr { max($cost, abs($error)) }]
  }
  return $cost
}

# Greedy: take the single Vt change that lowers the cost most, until none
# lowers it by a tenth of a ps. On a delay line the buffers of one master
# count as one candidate, the first of them.
proc trim_group { title insts cost_command { chain 0 } } {
  set cost [{*}$cost_command]
  set start $cost
  set moves 0
  while { 1 } {
    set best ""
    set best_cost [expr { $cost - 0.1 }]
    set tried {}
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if { $chain && [dict exists $tried $master] } {
        continue
      }
      dict set tried $master 1
      set flavor [trim_flavor $inst]
      foreach other $::trim_flavors {
        if { $other eq $flavor } {
          continue
        }
        trim_set $inst $other
        set trial [{*}$cost_command]
        if { $trial < $best_cost } {
          set best [list $inst $other]
          set best_cost $trial
        }
        trim_set $inst $flavor
      }
    }
    if { $best eq "" } {
      break
    }
    trim_set {*}$best
    set cost $best_cost
    incr moves
  }
  utl::info FLW 970 [format "Clock trim %s: %.1f ps to %.1f ps in %d changes." $title $start $cost $moves]
}

# LANE PINS
set ::trim_lane_pins [lane_clock_pins]
set tree {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clock_tree_* [$inst getName]] } {
    lappend tree $inst
  }
}
trim_group "lane pin spread" $tree trim_lane_cost

# DELAY LINES
# Each line's registers aim at the lane pins' mean arrival plus the lanes'
# own insertion. The west line runs on through the route buffers to the west
# end.
set target {}
dict for {corner times} [trim_arrivals $::trim_lane_pins] {
  dict set target $corner [expr { [trim_mean $times] + [dict get $::trim_insertion $corner] }]
}
foreach line [delay_lines] {
  lassign $line name buffers
  set insts $buffers
  if { $name eq "clock_delay_west" } {
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^clock_west_\d+$} [$inst getName]] } {
        lappend insts $inst
      }
    }
  }
  set sinks [clock_sinks [[[lindex $buffers 0] findITerm Y] getNet]]
  set reference [lindex $sinks 0]
  set at_reference [trim_arrivals [list $reference]]
  set offset {}
  dict for {corner spread} [clock_spread $sinks] {
    dict set offset $corner [expr { [lindex $spread 0] - [lindex [dict get $at_reference $corner] 0] }]
  }
  trim_group "$name error" $insts [list trim_line_cost $reference $offset $target] 1
}

clock_report "after the clock trim"
file delete $trim_spef

source $::env(TOP_VT_SWAP_TCL)
