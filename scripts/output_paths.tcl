# Output unit paths

set database $::env(PATHS_ODB)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
set report_file $::env(PATHS_REPORT)
set work [file rootname $report_file]_checks.txt

puts "Reading $database"
read_db $database
source flow/libraries.tcl
read_sdc $::env(FUNC_SDC)

# Propagate the clock of a routed database, and keep it ideal before the clock tree
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure a net by the half perimeter of its cell pins and ports
proc half_perimeter {name} {
  global block dbu
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "output paths: no net $name in the database"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Read the paths of a report_checks listing: start, end, slack and the data nets
proc read_paths {file} {
  set channel [open $file]
  set paths {}
  set path {}
  set clock_side 1
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start nets {}]
      set clock_side 1
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {[regexp {^\s*\S+\s+\(net\)\s*$} $line] && $path ne ""} {
      set name [lindex $line 0]
      if {!$clock_side} {
        dict lappend path nets $name
      }
    } elseif {[regexp {/Q \(} $line] && $path ne ""} {
      set clock_side 0
    } elseif {[regexp {data arrival time} $line]} {
      set clock_side 1
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && $path ne ""} {
      dict set path slack $slack
      lappend paths $path
      set path {}
    }
  }
  close $channel
  return $paths
}

proc path_row {path} {
  set wire 0.0
  foreach name [lsort -unique [dict get $path nets]] {
    set wire [expr {$wire + [half_perimeter $name]}]
  }
  return [format "%-44s %-44s %8.3f %9.1f" [dict get $path start] [dict get $path end] [dict get $path slack] $wire]
}

# Time the worst path of release 1.3 and the ten worst paths into the output unit and its port registers
set options {-corner slow -path_delay max -fields {net} -digits 3}
report_checks {*}$options -from [get_cells {u_output.lane[0]_reg}] -to [get_cells {m_axis_tdata[5]_reg}] > $work
set named [read_paths $work]
report_checks {*}$options -to [get_cells {u_output.* m_axis_*_reg}] -group_path_count 10 -endpoint_path_count 1 > $work
set unit [read_paths $work]
report_checks {*}$options > $work
set worst [read_paths $work]
if {[llength $named] != 1 || [llength $unit] != 10 || [llength $worst] != 1} {
  error "output paths: found [llength $named] named, [llength $unit] output unit and [llength $worst] worst paths"
}

set report [open $report_file w]
puts $report "Output unit paths of $database, slow corner, [expr {$spef eq "" ? "ideal clock and placement estimates" : "propagated clock and parasitics of $spef"}]"
puts $report "Wire is the sum of the half perimeters of the data nets along the path."
puts $report ""
puts $report [format "%-44s %-44s %8s %9s" start end slack_ns wire_um]
puts $report [path_row [lindex $named 0]]
puts $report ""
foreach path $unit {
  puts $report [path_row $path]
}
puts $report ""
puts $report "worst path of the macro"
puts $report [path_row [lindex $worst 0]]
close $report
puts [exec cat $report_file]
