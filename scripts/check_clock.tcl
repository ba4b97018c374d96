# Clock insertion delay and skew

set check_name check_clock
source [file join [file dirname [info script]] check_common.tcl]

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/views/bluefish_rsd_slow.spef"}]
set latency_limit 2.7
set latency_budget 2.4
set skew_limit 0.6
set skew_budget 0.5

# Take a derivative's own targets, which are tighter than the limits
if {[info exists ::env(CHECK_CLOCK_TARGETS)] && $::env(CHECK_CLOCK_TARGETS) ne ""} {
  lassign $::env(CHECK_CLOCK_TARGETS) latency_limit skew_limit
  set latency_budget $latency_limit
  set skew_budget $skew_limit
}

note "Clock insertion delay and skew of $database"
note "Latest arrival of the rising clock at every register and SRAM clock pin, slow corner, propagated clock,"
note "late derate of the functional SDC; skew is the largest latency less the smallest"
require $database
if {$spef ne ""} {
  require $spef
}
read_database $database

# Delay one register clock pin by a chain of delay cells
if {$self_test} {
  set pin [lindex [all_registers -edge_triggered -clock_pins] 0]
  set victim [get_full_name $pin]
  insert_delay_chain $pin 8
}

read_timing $spef
puts "Timing the clock network"
sta::worst_slack -corner slow -max

# Measure every register and SRAM clock pin
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set latencies {}
set unclocked {}
set sram_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set latency [clock_latency $pin]
  if {$latency eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend latencies [list $latency [get_full_name $pin]]
  if {[get_full_name [$pin instance]] in $macros} {
    incr sram_pins
  }
}
if {[llength $latencies] == 0} {
  stop "no register clock pin has a propagated clock"
}
set sorted [lsort -real -index 0 $latencies]
set values [lmap entry $latencies {lindex $entry 0}]
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {$latest - $earliest}]
if {$self_test && [clock_latency [get_pins $victim]] <= $latency_limit} {
  stop "self-test: the delayed pin $victim is still within the limit"
}

# Judge against the limits
note ""
note [format "clock pins measured          %6d (%d of them SRAM clock pins)" [llength $latencies] $sram_pins]
note [format "latency min / mean / max     %6.3f / %.3f / %.3f ns" $earliest $mean $latest]
result [expr {[llength $unclocked] == 0}] "[llength $unclocked] register clock pins without a propagated clock"
foreach pin [lrange $unclocked 0 4] {
  note "      $pin"
}
result [expr {$sram_pins == [llength $macros]}] "$sram_pins of [llength $macros] SRAM clock pins measured"
result [expr {$latest <= $latency_limit}] [format "insertion delay %.3f ns (limit %g ns, plan budget %g ns%s)" \
  $latest $latency_limit $latency_budget [expr {$latest > $latency_budget ? ", over the budget" : ""}]]
result [expr {$skew <= $skew_limit}] [format "skew %.3f ns (limit %g ns, plan budget %g ns%s)" \
  $skew $skew_limit $skew_budget [expr {$skew > $skew_budget ? ", over the budget" : ""}]]

# List the extremes
note ""
note "earliest pins"
foreach entry [lrange $sorted 0 2] {
  note [format "  %6.3f ns  %s" {*}$entry]
}
note "latest pins"
foreach entry [lrange $sorted end-2 end] {
  note [format "  %6.3f ns  %s" {*}$entry]
}
finish
