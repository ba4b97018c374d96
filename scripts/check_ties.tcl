# Tie cells and their nets

set check_name check_ties
source [file join [file dirname [info script]] check_common.tcl]

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_final.odb"}]

# Limits
# Synthesis gives every constant pin a tie of its own, about 5,600 in all. The compact design
# must share them, so the count of every tie cell, the spare groups' included, is held below 1,000.
set tie_limit 1000
# The default_max_fanout of the kit's Liberty, which sign-off also applies to tie outputs
set load_limit 8
# Placement shares the ties within 60 um. Eight RESET_B pins (39 fF) and a star of eight 60 um
# wires (96 fF at 0.2 fF/um) stay below half the 0.3 pF default capacitance limit.
set reach 60.0

note "Tie cells of $database"
note "Loads are the input pins on a tie net, antenna diodes included, because sign-off counts them against"
note "the fanout limit. Span is the largest Manhattan distance from the tie pin to a load pin, and the half"
note "perimeter is that of the box round the tie pin and its loads. Spare ties are judged on loads and span only."
require $database
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set dot [string first . $name]
  return [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(top)"}]
}

proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the tie cells, in name order
proc find_ties {} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      lappend ties [list [$inst getName] $inst]
    }
  }
  return [lsort -index 0 $ties]
}

set ties [find_ties]
if {[llength $ties] == 0} {
  stop "no tie cell in $database"
}

# Move one tie 200 um and join the loads of further ties onto a second one
if {$self_test} {
  set design_ties [lsearch -all -inline -not -glob -index 0 $ties spare_*]
  if {[llength $design_ties] < 2} {
    stop "self-test: fewer than two ties outside the spare groups"
  }
  set moved [lindex $design_ties 0 0]
  set inst [lindex $design_ties 0 1]
  lassign [$inst getLocation] x y
  set core [$block getCoreArea]
  set step [expr {200 * $dbu}]
  $inst setLocation [expr {$x + $step <= [$core xMax] ? $x + $step : $x - $step}] $y
  note "Self-test: $moved moved 200 um"

  set joined [lindex $design_ties 1 0]
  set target [[lindex $design_ties 1 1] getMaster]
  set net [[tie_output [lindex $design_ties 1 1]] getNet]
  if {$net eq "NULL"} {
    stop "self-test: $joined drives no net"
  }
  set removed 0
  foreach entry [lrange $design_ties 2 end] {
    if {[llength [$net getITerms]] > 2 * $load_limit} break
    lassign $entry name other
    if {[$other getMaster] ne $target} continue
    set other_net [[tie_output $other] getNet]
    if {$other_net eq "NULL"} continue
    foreach iterm [$other_net getITerms] {
      if {[$iterm getInst] ne $other} {
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $other
    odb::dbNet_destroy $other_net
    incr removed
  }
  note "Self-test: the loads of $removed further ties joined onto $joined, now [expr {[llength [$net getITerms]] - 1}] loads"
  set ties [find_ties]
}

# Measure every tie net
puts "Measuring [llength $ties] tie nets"
set nets {}
set over {}
set far {}
set idle {}
set wrong {}
foreach entry $ties {
  lassign $entry name inst
  set spare [string match spare_* $name]
  set output [tie_output $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  set loads 0
  set diodes 0
  set span 0.0
  set names {}
  if {$net ne "NULL"} {
    lassign [pin_location $output] tie_x tie_y
    set left $tie_x
    set right $tie_x
    set bottom $tie_y
    set top $tie_y
    foreach bterm [$net getBTerms] {
      lappend wrong "$name drives port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set load [$iterm getInst]
      set pin "[$load getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} {
        lappend wrong "$name drives $pin ([$iterm getIoType])"
        continue
      }
      incr loads
      if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        lappend names [$load getName]
      }
      lassign [pin_location $iterm] x y
      set span [expr {max($span, abs($x - $tie_x) + abs($y - $tie_y))}]
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y)}]
    }
  }
  if {$loads == 0} {
    lappend idle $name
    set perimeter 0.0
  } else {
    set perimeter [expr {$right - $left + $top - $bottom}]
  }

  # Take the unit of most loads, else the name prefix
  if {$spare} {
    set unit spare
  } elseif {[llength $names] == 0} {
    set unit [unit_of $name]
  } else {
    set counts {}
    foreach load_name [lsort $names] {
      dict incr counts [unit_of $load_name]
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  }
  if {$loads > $load_limit} {
    lappend over [list $loads $name]
  }
  if {$span > $reach} {
    lappend far [list $span $name]
  }
  lappend nets [list $name $unit $loads $diodes $span $perimeter]
}

# Count the ties by unit
set units {}
foreach entry $nets {
  lassign $entry name unit loads diodes span
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0 0.0}
  }
  lassign [dict get $units $unit] count load_sum most longest
  dict set units $unit [list [incr count] [incr load_sum $loads] [expr {max($most, $loads)}] [expr {max($longest, $span)}]]
}
set spare_ties [expr {[dict exists $units spare] ? [lindex [dict get $units spare] 0] : 0}]
set design_ties [expr {[llength $nets] - $spare_ties}]
note ""
note [format "%-20s %6s %6s %6s %9s" unit ties loads most "span um"]
foreach unit [lsort [dict keys $units]] {
  note [format "%-20s %6d %6d %6d %9.1f" $unit {*}[dict get $units $unit]]
}

# Show the spread of loads and spans outside the spare groups
set design_nets [lsearch -all -inline -not -exact -index 1 $nets spare]
set histogram {}
foreach entry $design_nets {
  dict incr histogram [expr {min([lindex $entry 2], $load_limit + 1)}]
}
note ""
note "ties by loads: [join [lmap count [lsort -integer [dict keys $histogram]] {
  format "%s%s: %d" $count [expr {$count > $load_limit ? "+" : ""}] [dict get $histogram $count]
}] {, }]"
if {[llength $design_nets] > 0} {
  set spans [lsort -real [lmap entry $design_nets {lindex $entry 4}]]
  set perimeters [lsort -real [lmap entry $design_nets {lindex $entry 5}]]
  set middle [expr {[llength $spans] / 2}]
  set high [expr {int(0.95 * ([llength $spans] - 1))}]
  note [format "span median %.1f um, 95%% %.1f um, largest %.1f um; half perimeter median %.1f um, largest %.1f um" \
    [lindex $spans $middle] [lindex $spans $high] [lindex $spans end] [lindex $perimeters $middle] [lindex $perimeters end]]
}

# Judge against the limits
note ""
result [expr {$design_ties + $spare_ties < $tie_limit}] \
  "[expr {$design_ties + $spare_ties}] ties (limit below $tie_limit), $design_ties shared and $spare_ties in the spare groups"
result [expr {[llength $over] == 0}] "[llength $over] ties above $load_limit loads"
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 9] {
  note [format "      %4d  %s" {*}$entry]
}
result [expr {[llength $far] == 0}] "[llength $far] ties with a load beyond $reach um"
foreach entry [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
  note [format "      %6.1f um  %s" {*}$entry]
}
result [expr {[llength $idle] == 0}] "[llength $idle] ties that drive nothing"
foreach name [lrange $idle 0 9] {
  note "      $name"
}
result [expr {[llength $wrong] == 0}] "[llength $wrong] tie loads that are not inputs"
foreach line [lrange $wrong 0 9] {
  note "      $line"
}
if {$self_test} {
  if {[lsearch -exact -index 1 $far $moved] < 0} {
    stop "self-test: the moved tie $moved is not beyond the reach"
  }
  if {[lsearch -exact -index 1 $over $joined] < 0} {
    stop "self-test: the joined tie $joined is not above the load limit"
  }
}

# List every tie net in the report
lappend results "" [format "%-32s %-20s %5s %6s %8s %8s" tie unit loads diodes "span um" "hpwl um"]
foreach entry $nets {
  lappend results [format "%-32s %-20s %5d %6d %8.1f %8.1f" {*}$entry]
}
puts "Every tie net is listed in $report_file"
finish
