# Shared steps of the own layout and timing checks

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bluefish_rsd"}]
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/reports"}]
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
set report_file $reports/$check_name[expr {$self_test ? "_self_test" : ""}].txt
set results {}
set failures 0
file mkdir $reports
file delete -force $report_file

# Print a report line and keep it
proc note {text} {
  global results
  puts $text
  lappend results $text
}

# Print a verdict and count the misses
proc result {passed text} {
  global failures
  note "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  if {!$passed} {
    incr failures
  }
}

# Write the kept lines to the report
proc write_report {lines} {
  global report_file
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Write the report and exit, non-zero on a miss
# In a self-test the input was broken on purpose, so only a failed check passes.
proc finish {} {
  global failures self_test
  note ""
  note "RESULT [expr {$failures ? "FAIL" : "PASS"}]"
  if {$self_test} {
    note "SELF-TEST [expr {$failures ? "PASS: the broken input failed the check" : "FAIL: the broken input passed"}]"
    write_report $::results
    exit [expr {$failures ? 0 : 1}]
  }
  write_report $::results
  exit [expr {$failures ? 1 : 0}]
}

# Stop with a failure, also in a self-test, when the check cannot run
proc stop {reason} {
  note "FAIL  could not run: $reason"
  note ""
  note "RESULT FAIL"
  write_report $::results
  exit 1
}

# Stop when an input file is missing
proc require {file} {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# Read a database with the slow and fast Liberty
proc read_database {database} {
  require $database
  puts "Reading $database"
  read_db $database
  source flow/libraries.tcl
}

# Read the functional constraints and the parasitics, with the clock propagated
# Without a SPEF the parasitics are estimated from placement, which the report states. The clock is
# propagated first, because the estimate leaves out the wires of an ideal clock.
proc read_timing {spef} {
  read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    require $spef
    puts "Reading $spef for the slow corner"
    read_spef -corner slow $spef
    note "Parasitics: $spef at the slow corner"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    note "Parasitics: estimated from placement (no SPEF given), so the figures are estimates"
  }
}

source [file join [file dirname [info script]] .. flow clock_latency.tcl]

# Put a chain of delay cells in front of one instance pin, for a self-test
proc insert_delay_chain {pin count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block $master self_test_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block self_test_net_$index]
    [$delay findITerm X] connect $net
  }
  $iterm connect $net
  note "Self-test: $count delay cells put in front of [get_full_name $pin]"
}
