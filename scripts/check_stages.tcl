# Stage timing of the ring and the Chien-Forney unit

set check_name check_stages
source [file join [file dirname [info script]] check_common.tcl]

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/views/bluefish_rsd_slow.spef"}]
set period 6.94
set share_limit 0.90
set aim_share 0.87
if {[info exists ::env(CHECK_STAGE_LIMIT)] && $::env(CHECK_STAGE_LIMIT) ne ""} {
  set share_limit $::env(CHECK_STAGE_LIMIT)
  set aim_share [expr {min($aim_share, $share_limit)}]
}

note "Stage timing of $database"
note "A stage is a group of registers: each ring cell (u_me_ring.g_cell\[i\]), the closure (u_me_ring.closure*),"
note "the injector (every other u_me_ring register), and in u_chien_forney each register group named by the first"
note "word of its name (search_*, sum_*, root_*, ...)."
note "A stage uses the time from the clock arrival at the launching register until its data must be stable at the"
note "capturing register, which is the data path to the D pin plus the library setup time of that check."
note "Both come from the timer at the slow corner, with propagated clock and 5% derate, and the largest sum over the"
note [format "registers of a stage is compared with the %.2f ns period. The limit is %.0f%% (%.3f ns)." $period \
  [expr {100 * $share_limit}] [expr {$share_limit * $period}]]
note [format "Stages over the aim of %.0f%% (%.3f ns) are listed at the end and fail nothing." [expr {100 * $aim_share}] \
  [expr {$aim_share * $period}]]
require $database
if {$spef ne ""} {
  require $spef
}
read_database $database

# Group the registers into stages
proc stage_of {name} {
  if {[regexp {^u_me_ring\.g_cell\[(\d+)\]\.} $name -> index]} {
    return [format "u_me_ring cell %02d" $index]
  }
  if {[string match u_me_ring.closure* $name]} {
    return "u_me_ring closure"
  }
  if {[string match u_me_ring.* $name]} {
    return "u_me_ring injector"
  }
  if {[regexp {^u_chien_forney\.([a-z]+)} $name -> word]} {
    return "u_chien_forney $word"
  }
  return ""
}

set stages {}
foreach cell [all_registers -edge_triggered -cells] {
  set stage [stage_of [get_full_name $cell]]
  if {$stage eq ""} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict lappend stages $stage $pin
    }
  }
}
if {[dict size $stages] == 0} {
  stop "no register under u_me_ring or u_chien_forney"
}
puts "[dict size $stages] stages"

# Delay the data into one register of ring cell 0
if {$self_test} {
  set victim [lindex [dict get $stages "u_me_ring cell 00"] 0]
  insert_delay_chain $victim 12
}

read_timing $spef
puts "Timing the design"
sta::worst_slack -corner slow -max

# Find the worst path into each stage
proc launch_time {start} {
  foreach pin [get_pins -of_objects [[$start pin] instance]] {
    if {[get_property $pin is_clock]} {
      set latency [clock_latency $pin]
      if {$latency ne ""} {
        return $latency
      }
    }
  }
  return [expr {1e9 * [$start arrival]}]
}

note ""
note [format "      %-24s %9s %8s %8s %8s %7s  %s" stage registers "path ns" "setup ns" "total ns" period endpoint]
set rows {}
dict for {stage pins} $stages {
  puts "Timing $stage"

  # Take the four paths of least slack into each register
  # The longest path need not have the least slack, because launch clocks differ by up to
  # the skew, so a single path an endpoint could miss it.
  set ends [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 4 -unique_paths_to_endpoint]
  set worst ""
  set unchecked {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]

    # Take the setup time from the check the timer made
    if {![$end is_check] || [$end check_role] ne "setup"} {
      lappend unchecked $endpoint
      continue
    }
    set setup [expr {1e9 * [$end margin]}]

    set path [$end path]
    set delay [expr {1e9 * [$path arrival] - [launch_time [$path start_path]]}]
    if {$worst eq "" || $delay + $setup > [lindex $worst 0] + [lindex $worst 1]} {
      set worst [list $delay $setup $endpoint]
    }
  }
  if {[llength $unchecked] > 0} {
    result 0 "$stage: no setup check at [lindex $unchecked 0] and [expr {[llength $unchecked] - 1}] more D pins"
  }
  if {$worst eq ""} {
    result 0 "$stage: no timed path into its [llength $pins] registers"
    continue
  }
  lassign $worst delay setup endpoint
  set total [expr {$delay + $setup}]
  set share [expr {$total / $period}]
  lappend rows [list $share $stage]
  result [expr {$share <= $share_limit}] [format "%-24s %9d %8.3f %8.3f %8.3f %6.1f%%  %s" $stage [llength $pins] \
    $delay $setup $total [expr {100 * $share}] $endpoint]
}

# Summarize
if {[llength $rows] == 0} {
  stop "no stage has a timed path"
}
set sorted [lsort -real -decreasing -index 0 $rows]
note ""
note [format "worst stage: %s at %.1f%% of the period" [lindex $sorted 0 1] [expr {100 * [lindex $sorted 0 0]}]]

# List the stages over the aim, which is no failure
set over_aim {}
foreach row $sorted {
  lassign $row share stage
  if {$share > $aim_share} {
    lappend over_aim [format "%s (%.1f%%)" $stage [expr {100 * $share}]]
  }
}
note [format "over the %.0f%% aim: %s" [expr {100 * $aim_share}] [expr {[llength $over_aim] ? [join $over_aim ", "] : "none"}]]

# Make sure the delayed stage is the one that failed
if {$self_test} {
  set victim_share [lindex [lsearch -inline -index 1 $sorted "u_me_ring cell 00"] 0]
  if {$victim_share eq "" || $victim_share <= $share_limit} {
    stop "self-test: the delayed stage u_me_ring cell 00 is within the limit"
  }
}
finish
