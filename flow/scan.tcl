# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set columns_per_chain 8

# Collect the scan flops at their global placement, spares left out
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops"
}

proc share {count parts index} {
  return [expr {($count * $index) / $parts}]
}

# Order the flops in vertical strips, one a chain, west to east
# Each strip is cut into an even number of columns that are walked north and south in
# turn, so every chain starts and ends at the south edge, where the scan ports are.
set order {}
set by_x [lsort -integer -index 1 $flops]
set paired [expr {[info exists ::env(SCAN_STRIPS)] && $::env(SCAN_STRIPS) eq "paired"}]
if {!$paired} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $by_x [share $flop_count $chain_count $chain] [expr {[share $flop_count $chain_count [expr {$chain + 1}]] - 1}]]
    set strip_count [llength $strip]
    for {set column 0} {$column < $columns_per_chain} {incr column} {
      set members [lrange $strip [share $strip_count $columns_per_chain $column] \
        [expr {[share $strip_count $columns_per_chain [expr {$column + 1}]] - 1}]]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $direction -index 2 $members] {
        lappend order [lindex $flop 0]
      }
    }
  }
} else {
  # Pair strip k with strip k + 8 of sixteen
  # The scan_in pins lie in the western half and the scan_out pins in the eastern half, in
  # the order of release 1.x. A chain walks its western strip north in an odd number of
  # columns, crosses at the north edge and walks its eastern strip south, so both ends lie
  # at the south edge and every chain has one crossing of half the core's width.
  set columns_per_strip 5
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {[share $flop_count $chain_count [expr {$chain + 1}]] - [share $flop_count $chain_count $chain]}]
    lappend west_sizes [expr {$size / 2}]
    lappend east_sizes [expr {$size - $size / 2}]
  }
  set strips {}
  set start 0
  foreach size [concat $west_sizes $east_sizes] {
    lappend strips [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach strip [list [lindex $strips $chain] [lindex $strips [expr {$chain + $chain_count}]]] northward {1 0} {
      set strip_count [llength $strip]
      for {set column 0} {$column < $columns_per_strip} {incr column} {
        set members [lrange $strip [share $strip_count $columns_per_strip $column] \
          [expr {[share $strip_count $columns_per_strip [expr {$column + 1}]] - 1}]]
        set direction [expr {($column % 2 == 0) == $northward ? "-increasing" : "-decreasing"}]
        foreach flop [lsort -integer $direction -index 2 $members] {
          lappend order [lindex $flop 0]
        }
      }
    }
  }
}

# Keep the reset synchronizer's first stage right ahead of its second
# Its output must feed the second stage alone, so no chain may continue from it or end on it.
set first_stage {}
set second_stage {}
foreach inst $order {
  if {![string match u_reset_sync.* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[string match u_reset_sync.* [$load getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set first_stage $inst
      set second_stage $load
    }
  }
}
if {$first_stage eq ""} {
  error "scan: no two-stage reset synchronizer found in u_reset_sync"
}
set order [lsearch -all -inline -not -exact $order $first_stage]
set position [lsearch -exact $order $second_stage]
set order [linsert $order $position $first_stage]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  if {[share $flop_count $chain_count $chain] == $position + 1} {
    set before [lindex $order $position-1]
    set order [lreplace $order $position-1 $position+1 $first_stage $second_stage $before]
  }
}

# Move the scan pins onto the ends of their chains
# The pins keep the order of release 1.x along the south edge, and scan_en and scan_mode
# stay where the floorplan put them.
if {$paired} {
  source flow/pins.tcl
  set targets {}
  set south_names {}
  dict for {name pin} [abstract_pins $::env(PIN_ORDER_LEF)] {
    if {[lindex $pin 2] <= 0.001} {
      lappend south_names [list $name [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]]
    }
  }
  set south_names [lmap entry [lsort -real -index 1 $south_names] {lindex $entry 0}]
  foreach name $south_names {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> side chain]} {
      set members [lrange $order [share $flop_count $chain_count $chain] [expr {[share $flop_count $chain_count [expr {$chain + 1}]] - 1}]]
      set end [expr {$side eq "in" ? [lindex $members 0] : [lindex $members end]}]
      lappend targets [expr {double([lindex [$end getLocation] 0]) / $dbu}]
    } else {
      set box [[$block findBTerm $name] getBBox]
      lappend targets [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  set core_box [$block getCoreArea]
  set stretches [south_free_stretches [expr {double([$core_box xMin]) / $dbu}] [expr {double([$core_box xMax]) / $dbu}] 5.0]
  set positions [place_south_pins $south_names $targets $stretches 0.96]
  set pin_report [open $::env(REPORT_DIR)/3_scan_pins.txt w]
  puts $pin_report [format "%-12s %9s %9s" pin target_um x_um]
  foreach name $south_names target $targets x $positions {
    puts $pin_report [format "%-12s %9.2f %9.2f" $name $target $x]
  }

  # Report the length of each chain, pin to pin
  puts $pin_report ""
  puts $pin_report [format "%-6s %7s %10s" chain flops length_um]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order [share $flop_count $chain_count $chain] [expr {[share $flop_count $chain_count [expr {$chain + 1}]] - 1}]]
    set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set x [$in_box xMin]
    set y [$in_box yMin]
    set length 0
    foreach inst $members {
      lassign [$inst getLocation] next_x next_y
      incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set x $next_x
      set y $next_y
    }
    incr length [expr {abs([$out_box xMin] - $x) + abs([$out_box yMin] - $y)}]
    puts $pin_report [format "%-6d %7d %10.0f" $chain [llength $members] [expr {double($length) / $dbu}]]
  }
  close $pin_report
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set mode_net [[$block findBTerm scan_mode] getNet]
if {$mode_net eq "NULL"} {
  error "scan: port scan_mode drives nothing"
}
set report [open $::env(REPORT_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %7s  %-40s %-40s" chain flops first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [share $flop_count $chain_count $chain] [expr {[share $flop_count $chain_count [expr {$chain + 1}]] - 1}]]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  set old [$output getNet]
  if {$old ne "NULL"} {
    if {[llength [$old getITerms]] > 0} {
      error "scan: [$output getName] still has a driver"
    }
    $output disconnect
    odb::dbNet_destroy $old
  }

  # Gate the scan output with scan_mode, then buffer the port
  # The last flop of a chain may have no reset, and the port must read 0 outside test.
  # The buffer is placed here, because buffer_ports does not see nets made in this script.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set port_box [$output getBBox]
  $gate setLocation [$port_box xMin] [expr {[$port_box yMax] + 14 * $dbu}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $mode_net
  set gated [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + 6 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block "scan_out_port\[$chain\]"]
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  puts $report [format "%-6d %7d  %-40s %-40s" $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "Stitched $flop_count scan flops into $chain_count chains, $spare_flops spare flops left out"
