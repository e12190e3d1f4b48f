set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# Output of a command, printed as it runs; a warning or an error in it fails the check.
proc run_clean {label command} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $command} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$label: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL)|^Warning|^Error} $line]} {
      fail "$label: $line"
    }
  }
  return $text
}

# Jobs func and shift read the views and that mode's SDC; jobs VDD and VSS read the database alone.
set mode $::env(LANE_CHECK_JOB)
set timing [expr {$mode in {func shift}}]
source $::env(SCRIPTS_DIR)/util.tcl
if {$timing} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(LANE_CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# The committed SDC as the flow reads it, before the tree.
if {$timing} {
  set sdc [dict get [list func $::env(LANE_SDC) shift $::env(LANE_SHIFT_SDC)] $mode]
  run_clean "read_sdc $mode" [list read_sdc $sdc]
  run_clean "check_setup $mode" {check_setup -verbose -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}
}

if {$mode eq "VDD"} {
  # SUPPLIES
  # Every supply pin of every instance sits on a net of its kind.
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins off their nets"
  }

  # MACROS AND TAPS
  # Before detailed placement only fixed instances stand legally, and the placement checker reads every
  # instance that exists, so this session (which writes nothing) removes the movable ones.
  set movable 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    odb::dbInst_destroy $inst
    incr movable
  }
  puts "Checking macros, taps and end caps with $movable movable cells removed."
  run_clean "check_placement" {check_placement -verbose}
}

# GRID
# The power-grid check takes about three minutes a net here, so each net is a job of its own.
if {!$timing} {
  if {[$block findNet $mode] eq "NULL"} {
    fail "no supply net $mode"
  } else {
    run_clean "check_power_grid $mode" [list check_power_grid -net $mode -floorplanning]
  }
}

if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] problems in job $mode"
  exit 1
}
puts "CHECK PASSED: job $mode"
