# Tie sharing

# Take tie_loads and tie_reach (um) from the caller
foreach setting {tie_loads tie_reach} {
  if {![info exists $setting]} {
    error "ties: $setting is not set"
  }
}
set memory_diodes [expr {![info exists ::env(TIE_DIODES)] || $::env(TIE_DIODES) ne "0"}]
set tie_levels {low {sg13g2_tielo L_LO lo} high {sg13g2_tiehi L_HI hi}}
set tie_level_of {sg13g2_tielo low sg13g2_tiehi high}

# Form the clusters 10 um inside the reach, because the legalization of the new ties and the
# clock tree and routing stages move the ties and their loads afterwards.
set tie_budget [expr {$tie_reach - 10.0}]

proc unit_of {name} {
  set dot [string first . $name]
  return [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(top)"}]
}

proc main_unit {names} {
  set counts {}
  foreach name [lsort $names] {
    dict incr counts [unit_of $name]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Collect the ties and their loads, spares left alone
# Loads are kept apart by level and by placement group (the output region), so that a tie
# can join the group of its loads and stay inside the region.
set tie_loads_of {}
set ties_before {}
set old_ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || ![dict exists $tie_level_of $master]} continue
  set level [dict get $tie_level_of $master]
  set net [[$inst findITerm [lindex [dict get $tie_levels $level] 1]] getNet]
  set names {}
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      error "ties: $name drives port net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set load [$iterm getInst]
      set pin "[$load getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} {
        error "ties: $name drives $pin, which is not an input"
      }
      # Count a memory pin twice, because routing places an antenna diode beside every memory
      # input and sign-off counts the diode against the fanout limit, unless TIE_DIODES=0
      # leaves the memory inputs on tie nets without one.
      set weight [expr {[[$load getMaster] isBlock] && $memory_diodes ? 2 : 1}]
      set load_group [expr {[$load getGroup] eq "NULL" ? "" : [[$load getGroup] getName]}]
      dict lappend tie_loads_of [list $level $load_group] [list {*}[pin_location $iterm] $weight $pin $iterm]
      lappend names [$load getName]
    }
  }
  dict incr ties_before [list $level [main_unit [expr {[llength $names] ? $names : [list $name]}]]]
  lappend old_ties $inst $net
}

# Remove them with their nets
foreach {inst net} $old_ties {
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

# Note the row boxes that a tie centre can take
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_width [expr {double([$tie_master getWidth]) / $dbu}]
set tie_height [expr {double([$tie_master getHeight]) / $dbu}]
set tie_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend tie_rows [list [expr {double([$box xMin]) / $dbu + $tie_width / 2}] [expr {double([$box xMax]) / $dbu - $tie_width / 2}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set tie_rows [lsort -real -index 2 [lsort -real -index 0 $tie_rows]]

# Put a tie at the median of its loads, pulled to the centre line of the nearest row
# Ties of memory pins would otherwise sit in the macro or its halo, and detailed placement
# would push them out by more than the reach allows.
proc tie_location {members} {
  set count [llength $members]
  set x [lindex [lsort -real [lmap member $members {lindex $member 0}]] [expr {($count - 1) / 2}]]
  set y [lindex [lsort -real [lmap member $members {lindex $member 1}]] [expr {($count - 1) / 2}]]
  set best {}
  foreach row $::tie_rows {
    lassign $row left right centre
    set row_x [expr {min(max($x, $left), $right)}]
    set distance [expr {abs($row_x - $x) + abs($centre - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $centre]
    }
  }
  return [lrange $best 1 2]
}

proc tie_span {members x y} {
  set span 0.0
  foreach member $members {
    set span [expr {max($span, abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y))}]
  }
  return $span
}

# Cluster the loads of each level
# Seeds are taken west to east, each with its nearest free neighbours up to tie_loads, and the
# farthest member is dropped until the cluster fits the budget. Sorting is stable, so equal
# distances fall back to x, y and the pin name.
set clusters {}
foreach key [lsort [dict keys $tie_loads_of]] {
  set points [dict get $tie_loads_of $key]
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -index 3 $points]]]
  set grid {}
  set taken {}
  set index 0
  foreach point $points {
    dict lappend grid [list [expr {int(floor([lindex $point 0] / $tie_budget))}] \
      [expr {int(floor([lindex $point 1] / $tie_budget))}]] $index
    lappend taken 0
    incr index
  }
  for {set seed 0} {$seed < [llength $points]} {incr seed} {
    if {[lindex $taken $seed]} continue
    lassign [lindex $points $seed] seed_x seed_y weight
    set column [expr {int(floor($seed_x / $tie_budget))}]
    set grid_row [expr {int(floor($seed_y / $tie_budget))}]
    set candidates {}
    for {set x $column} {$x <= $column + 2} {incr x} {
      for {set y [expr {$grid_row - 2}]} {$y <= $grid_row + 2} {incr y} {
        if {![dict exists $grid [list $x $y]]} continue
        foreach other [dict get $grid [list $x $y]] {
          if {$other == $seed || [lindex $taken $other]} continue
          lassign [lindex $points $other] other_x other_y
          set distance [expr {abs($other_x - $seed_x) + abs($other_y - $seed_y)}]
          if {$distance <= 2 * $tie_budget} {
            lappend candidates [list $distance $other]
          }
        }
      }
    }
    set members [list $seed]
    foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
      if {$weight >= $tie_loads} break
      set other [lindex $candidate 1]
      set other_weight [lindex $points $other 2]
      if {$weight + $other_weight > $tie_loads} continue
      lappend members $other
      incr weight $other_weight
    }
    while {1} {
      set cluster [lmap member $members {lindex $points $member}]
      set location [tie_location $cluster]
      if {[llength $members] == 1 || [tie_span $cluster {*}$location] <= $tie_budget} break
      set members [lrange $members 0 end-1]
    }
    foreach member $members {
      lset taken $member 1
    }
    dict lappend clusters [lindex $key 0] [list [lindex $key 1] $location $cluster]
  }
}

# Create one tie a cluster at its location and connect the loads
set new_ties {}
foreach level {low high} {
  if {![dict exists $clusters $level]} continue
  lassign [dict get $tie_levels $level] master_name output short
  set master [[ord::get_db] findMaster $master_name]
  set number 0
  foreach entry [dict get $clusters $level] {
    lassign $entry load_group location cluster
    set name tie_${short}_[incr number]
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      error "ties: $name already exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $output] connect $net
    foreach member $cluster {
      [lindex $member 4] connect $net
    }
    lassign $location x y
    $inst setLocation [expr {round(($x - $tie_width / 2) * $dbu)}] [expr {round(($y - $tie_height / 2) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$load_group ne ""} {
      [$block findGroup $load_group] addInst $inst
    }
    lappend new_ties [list $level $inst [$inst findITerm $output] $net $cluster]
  }
}

# Check every constant pin and every cluster against the settings
set connected 0
set largest 0
set longest 0.0
set ties_after {}
set problems {}
foreach entry $new_ties {
  lassign $entry level inst output net cluster
  lassign [pin_location $output] tie_x tie_y
  set weight 0
  foreach member $cluster {
    set iterm [lindex $member 4]
    if {[$iterm getNet] ne $net} {
      lappend problems "[lindex $member 3] is not on [$net getName]"
      continue
    }
    incr connected
    incr weight [lindex $member 2]
    lassign [pin_location $iterm] x y
    set longest [expr {max($longest, abs($x - $tie_x) + abs($y - $tie_y))}]
    if {abs($x - $tie_x) + abs($y - $tie_y) > $tie_reach} {
      lappend problems [format "[lindex $member 3] is %.1f um from [$inst getName]" [expr {abs($x - $tie_x) + abs($y - $tie_y)}]]
    }
  }
  if {$weight > $tie_loads} {
    lappend problems "[$inst getName] carries $weight loads"
  }
  set largest [expr {max($largest, [llength $cluster])}]
  dict incr ties_after [list $level [main_unit [lmap member $cluster {lindex $member 3}]]]
}
set load_count 0
dict for {key points} $tie_loads_of {
  incr load_count [llength $points]
}
if {$connected != $load_count} {
  lappend problems "[expr {$load_count - $connected}] of $load_count constant pins left unconnected"
}
if {[llength $problems] > 0} {
  error "ties: [llength $problems] problems, first [lrange $problems 0 4]"
}
set summary [format "ties %d before, %d after, %d loads, largest cluster %d, longest reach %.1f um" \
  [expr {[llength $old_ties] / 2}] [llength $new_ties] $load_count $largest $longest]
puts "Ties: $summary"

# Report the counts by level and unit
set report [open $::env(REPORT_DIR)/3_ties.txt w]
puts $report "Ties shared at placement, at most $tie_loads loads a tie within $tie_reach um[expr {$memory_diodes ? " (a memory pin counts twice)" : ""}]"
puts $report ""
puts $report [format "%-6s %-20s %7s %7s" level unit before after]
foreach level {low high} {
  set units {}
  dict for {key count} [dict merge $ties_before $ties_after] {
    if {[lindex $key 0] eq $level} {
      lappend units [lindex $key 1]
    }
  }
  set totals {0 0}
  foreach unit [lsort $units] {
    set counts [lmap table [list $ties_before $ties_after] {
      expr {[dict exists $table [list $level $unit]] ? [dict get $table [list $level $unit]] : 0}
    }]
    puts $report [format "%-6s %-20s %7d %7d" $level $unit {*}$counts]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
  }
  puts $report [format "%-6s %-20s %7d %7d" $level total {*}$totals]
}
puts $report ""
puts $report $summary
close $report
