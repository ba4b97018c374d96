# Short-packet count ECO

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set threads $::env(NUM_THREADS)
set start [clock seconds]
file delete -force $reports/7_1_eco_drc.rpt

read_db $::env(ECO_START)
source flow/libraries.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count $threads
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_driving {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || ![[[[lindex $drivers 0] getInst] getMaster] isSequential]} {
    error "ECO: $net_name is not driven by exactly one flop"
  }
  return [lindex $drivers 0]
}

proc drc_markers {file} {
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

proc fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

# Find the count registers
# The count is the low byte of the answer word (answer_new), and synthesis named its eight
# flops after that net, so the registers are found by the nets on their outputs. The
# database keeps the bit index escaped.
set count_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set q [flop_driving "u_input.answer_new\\\[$bit\\\]"]
  set d [[$q getInst] findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    error "ECO: count flop [[$q getInst] getName] has no connected D pin"
  }
  lappend count_flops [$q getInst]
}

# Find the registered configuration beat
# config_first is the AND of these three flops in the register stage of the input port.
set beat_nets {}
foreach name {u_input.port_valid u_input.port_dest u_input.port_config_first} {
  flop_driving $name
  lappend beat_nets [$block findNet $name]
}

# Note every cell, its place and every wire before the change
write_def $build/7_0_start.def
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Decode the first configuration beat
# A new NAND3 is used rather than the existing one, whose driver may not be resized here and
# already has its own loads.
set gate_log [open $reports/7_1_eco_gates.txt w]
set nand3 [$db findMaster sg13g2_nand3_1]
set and2 [$db findMaster sg13g2_and2_1]
set keep_net [odb::dbNet_create $block eco_short_count_keep]
set decode [odb::dbInst_create $block $nand3 eco_short_count_decode]
foreach pin {A B C} net $beat_nets {
  [$decode findITerm $pin] connect $net
}
[$decode findITerm Y] connect $keep_net
puts $gate_log "eco_short_count_decode sg13g2_nand3_1 Y=eco_short_count_keep A=u_input.port_valid B=u_input.port_dest C=u_input.port_config_first"

# Gate each count bit's next value
# The clear sits in front of the D pin, so every gate that the count shares with the rest of
# the input unit stays as it is.
set new_cells [list $decode]
set touched {}
foreach name {u_input.port_valid u_input.port_dest u_input.port_config_first} {
  dict set touched $name 1
}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $count_flops $bit]
  set d [$flop findITerm D]
  set next [$d getNet]
  set kept [odb::dbNet_create $block eco_short_count_next_$bit]
  set gate [odb::dbInst_create $block $and2 eco_short_count_clear_$bit]
  $d disconnect
  [$gate findITerm A] connect $next
  [$gate findITerm B] connect $keep_net
  [$gate findITerm X] connect $kept
  $d connect $kept
  puts $gate_log "eco_short_count_clear_$bit sg13g2_and2_1 X=eco_short_count_next_$bit A=[$next getName] B=eco_short_count_keep ([$flop getName]/D was on [$next getName])"
  dict set touched [$next getName] 1
  dict set touched [$kept getName] 1

  # Start beside the flop that it drives
  set box [$flop getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  lappend new_cells $gate
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
}
dict set touched eco_short_count_keep 1
close $gate_log
puts [exec cat $reports/7_1_eco_gates.txt]

# Start the decoder between the count flops
$decode setLocation [expr {$sum_x / 8}] [expr {$sum_y / 8}]
$decode setPlacementStatus PLACED

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Fail on a start cell that moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts "ECO: $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved or changed"
}

# Report where the new cells went
set places [open $reports/7_1_eco_places.txt w]
foreach inst $new_cells {
  set location [$inst getLocation]
  puts $places [format "%-28s %-15s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
close $places
puts [exec cat $reports/7_1_eco_places.txt]

# Release the wires of the changed nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt

# Keep the clock nets of the double-spacing rule out of the router's reach
# In a new session the router routes every net of the rule again, all 193 of them, and moves
# their neighbours. Without the rule their wires are legal default wires and mostly stay where
# they are, but the router writes them back without the rule. So each such wire is copied aside
# first, detached from a scratch net, and put back in place of the router's copy where the
# router kept its geometry. Only the new wires may pass a clock net at single spacing.
set rule_nets {}
set serial 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set holder [odb::dbNet_create $block eco_short_count_hold_[incr serial]]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  lappend rule_nets [list $net $rule $copy]
  $net setNonDefaultRule NULL
}
puts "ECO: rule taken off [llength $rule_nets] nets for routing"

# Fill, then route the changes
fill
detailed_route -output_drc $reports/7_1_eco_drc.rpt -verbose 1

# Repair antennas, a bounded number of rounds
set rounds 0
while {[check_antennas -report_file $reports/7_1_eco_antenna.rpt] > 0 && $rounds < 3} {
  incr rounds
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  fill
  detailed_route -output_drc $reports/7_1_eco_drc.rpt -verbose 1
}
set antennas_left [check_antennas -report_file $reports/7_1_eco_antenna.rpt]
# Put back the clock wires that the router left in place
write_def $build/7_1_eco_routed.def
set list [open $build/7_1_eco_rule_nets.txt w]
foreach entry $rule_nets {
  puts $list [[lindex $entry 0] getName]
}
close $list
exec python3 flow/eco_same_wires.py --start $build/7_0_start.def --routed $build/7_1_eco_routed.def \
  --nets $build/7_1_eco_rule_nets.txt --same $build/7_1_eco_rule_nets_kept.txt >@ stdout
set kept {}
foreach name [split [string trim [exec cat $build/7_1_eco_rule_nets_kept.txt]] "\n"] {
  dict set kept $name 1
}
set restored 0
foreach entry $rule_nets {
  lassign $entry net rule copy
  $net setNonDefaultRule $rule
  if {[dict exists $kept [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr restored
  } else {
    odb::dbWire_destroy $copy
  }
}
puts "ECO: [llength $rule_nets] nets back on the clock rule, $restored with their wires of the start"

set markers [drc_markers $reports/7_1_eco_drc.rpt]
check_placement -verbose

set figures [open $reports/7_1_eco_figures.txt w]
puts $figures "cells_added [llength $new_cells]"
puts $figures "nets_released [dict size $touched]"
puts $figures "antenna_rounds $rounds"
puts $figures "antennas_left $antennas_left"
puts $figures "markers $markers"
puts $figures "rule_nets_restored $restored"
puts $figures "seconds [expr {[clock seconds] - $start}]"
close $figures
puts [exec cat $reports/7_1_eco_figures.txt]
if {$markers > 0 || $antennas_left > 0} {
  error "ECO: $markers DRC markers and $antennas_left antenna nets left, see $reports/7_1_eco_drc.rpt"
}

source flow/eco_names.tcl
write_db $build/7_1_eco.odb
