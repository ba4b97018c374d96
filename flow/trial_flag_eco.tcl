# Trial-count change flag ECO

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

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "ECO: [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc q_net {flop_name} {
  set inst [[ord::get_db_block] findInst [escaped $flop_name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "ECO: no flop $flop_name"
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "ECO: $flop_name drives no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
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

# Find the frame's trial count, the reset and the status input
set trials {}
foreach bit {0 1 2} {
  lappend trials [q_net "decode_trials\[$bit\]_reg"]
}
set reset [q_net u_sequencer.unit_rst_reg]
set status [net_of "output_status1\[5\]"]
set status_tie [driver_of $status]
if {[[[$status_tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
  error "ECO: output_status1\[5\] is driven by [[$status_tie getInst] getName], not a tie cell"
}

# Find the decision
# At the decision the frame number is loaded into output_frame_number, through a mux whose
# A1 input is decode_number. Its select, traced back through buffers, is the decision.
set frame_flop [$block findInst [escaped "output_frame_number\[2\]_reg"]]
set frame_mux [[driver_of [[$frame_flop findITerm D] getNet]] getInst]
if {![string match sg13g2_mux2* [[$frame_mux getMaster] getName]]
    || [[[$frame_mux findITerm A1] getNet] getName] ne [escaped "u_sequencer.decode_number\[2\]"]} {
  error "ECO: output_frame_number\[2\]_reg is not loaded from decode_number through a mux"
}
set decide [[$frame_mux findITerm S] getNet]
while {[string match sg13g2_buf* [[[[driver_of $decide] getInst] getMaster] getName]]} {
  set decide [[[[driver_of $decide] getInst] findITerm A] getNet]
}
puts "ECO: decision on [$decide getName], driven by [[[driver_of $decide] getInst] getName]"

# Note every cell, its place and every wire before the change
write_def $build/7_0_start.def
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Collect the free spare groups
# A group is free while its flop's D pin is still on a spare tie.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.*)$} [$inst getName] -> group role]} continue
  dict set groups $group $role $inst
}
set free {}
dict for {group roles} $groups {
  set d_net [[[dict get $roles flop] findITerm D] getNet]
  if {$d_net ne "NULL" && [[[[driver_of $d_net] getInst] getMaster] getName] eq "sg13g2_tielo"} {
    lappend free $group
  }
}
puts "ECO: [llength $free] of [dict size $groups] spare groups free"

# Pick the four free groups nearest the logic that they join
set points [list [centre [$status_tie getInst]] [centre [[driver_of $decide] getInst]] [centre [[driver_of $reset] getInst]]]
foreach net $trials {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match u_sequencer.* [[$iterm getInst] getName]]} {
      lappend points [centre [$iterm getInst]]
    }
  }
}
set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set ranked {}
foreach group $free {
  lassign [centre [dict get $groups $group flop]] x y
  lappend ranked [list [expr {hypot($x - $target_x, $y - $target_y)}] $group]
}
set chosen [lmap entry [lrange [lsort -real -index 0 $ranked] 0 3] {lindex $entry 1}]
if {[llength $chosen] != 4} {
  error "ECO: [llength $chosen] free spare groups, 4 needed"
}
puts [format "ECO: logic centre (%.1f, %.1f) um, groups %s" [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] $chosen]

# Give the status flop the group nearest the status mux
set status_loads {}
foreach iterm [$status getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend status_loads [$iterm getInst]
  }
}
if {[llength $status_loads] != 1} {
  error "ECO: output_status1\[5\] has [llength $status_loads] loads, 1 expected"
}
lassign [centre [lindex $status_loads 0]] mux_x mux_y
set flag_group [lindex [lsort -real -index 0 [lmap group $chosen {
  lassign [centre [dict get $groups $group flop]] x y
  list [expr {hypot($x - $mux_x, $y - $mux_y)}] $group
}]] 0 1]
set bit_groups [lsearch -all -inline -not -exact $chosen $flag_group]

# Release the used cells and their ties
set touched {}
set used {}
proc use {group role function} {
  upvar groups groups used used touched touched
  set inst [dict get $groups $group $role]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B}} continue
    $net setDoNotTouch 0
    dict set touched [$net getName] 1
    $iterm disconnect
  }
  lappend used [list [$inst getName] [[$inst getMaster] getName] $group $function]
  return $inst
}

proc join_net {net pins} {
  upvar touched touched
  if {![string match *_p_odb__dbNet $net]} {
    set net [odb::dbNet_create [ord::get_db_block] $net]
  }
  foreach {inst pin} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "ECO: [$inst getName]/$pin is still connected"
    }
    $iterm connect $net
  }
  dict set touched [$net getName] 1
  return $net
}

global_route -start_incremental

# Hold the trial count of each frame result, bit 2 inverted
# Each bit loads the count at the decision and clears on the unit reset:
# D = NOR(reset, NOT(decide ? count : held)) for bits 0 and 1, and
# D = NOR(reset, decide ? count : NOT held) for bit 2, which stores the count inverted.
set flag_buf [use $flag_group buf "reset copy for the three count flops"]
set reset_copy [join_net eco_flag_reset [list $flag_buf X]]
join_net $reset [list $flag_buf A]
set compare {}
foreach bit {0 1 2} group $bit_groups {
  set count_net [lindex $trials $bit]
  set flop [use $group flop "previous_trials_offset\[$bit\]"]
  set mux [use $group mux2 "offset $bit next value"]
  set inv [use $group inv [expr {$bit == 2 ? "offset 2 held value inverted" : "offset $bit next value inverted"}]]
  set nor [use $group nor2 "offset $bit reset"]
  set xor [use $group xor2 "count $bit against the held offset"]
  set held [join_net eco_flag_offset_$bit [list $flop Q $xor B]]
  join_net $count_net [list $mux A1 $xor A]
  join_net $decide [list $mux S]
  if {$bit == 2} {
    join_net eco_flag_offset_inverted_2 [list $inv Y $mux A0]
    join_net $held [list $inv A]
    join_net eco_flag_offset_next_2 [list $mux X $nor B]
  } else {
    join_net $held [list $mux A0]
    join_net eco_flag_offset_next_$bit [list $mux X $inv A]
    join_net eco_flag_offset_next_inverted_$bit [list $inv Y $nor B]
  }
  join_net $reset_copy [list $nor A]
  join_net eco_flag_offset_d_$bit [list $nor Y $flop D]
  lappend compare [join_net eco_flag_compare_$bit [list $xor X]]
}

# Flag a count that differs from the held one
# Bits 0 and 1 differ where their XOR is 1, bit 2 where its XOR is 0, because bit 2 is held
# inverted: changed = NAND(NOR(differs 0, differs 1), XOR 2).
set flag_flop [use $flag_group flop "output_status1\[5\]"]
set flag_nor [use $flag_group nor2 "counts 0 and 1 equal"]
set flag_nand [use $flag_group nand2 "count changed"]
set flag_mux [use $flag_group mux2 "status bit 5 next value"]
join_net [lindex $compare 0] [list $flag_nor A]
join_net [lindex $compare 1] [list $flag_nor B]
join_net eco_flag_low_same [list $flag_nor Y $flag_nand A]
join_net [lindex $compare 2] [list $flag_nand B]
join_net eco_flag_changed [list $flag_nand Y $flag_mux A1]
join_net $decide [list $flag_mux S]
join_net eco_flag_status_d [list $flag_mux X $flag_flop D]

# Drive the status bit from the new flop in place of the tie
# The tie keeps a net of its own, so that the netlist still holds it.
set tie_inst [$status_tie getInst]
$status_tie disconnect
join_net $status [list $flag_flop Q $flag_mux A0]
join_net eco_flag_free_tie [list $tie_inst L_LO]

# Hold the used cells again
foreach entry $used {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[string match spare_* $name]} {
    $net setDoNotTouch 1
  }
}

# Write the list of used spares
set list [open $reports/eco_spares_used.txt w]
puts $list [format "%-22s %-18s %5s  %s" instance master group function]
foreach entry $used {
  puts $list [format "%-22s %-18s %5s  %s" {*}$entry]
}
close $list
puts [exec cat $reports/eco_spares_used.txt]

# Release the wires of the changed nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $reports/eco_nets_released.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
puts "ECO: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt

# Keep the wires of the clock rule nets
# In a new session the router routes every net of a non-default rule again and moves its
# neighbours. So each such wire is copied aside, the rule is taken off for routing, and the
# copy is put back in place of the router's wire wherever the router kept its geometry.
set clock_rule NULL
set rule_nets {}
set serial 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set clock_rule $rule
  set holder [odb::dbNet_create $block eco_flag_hold_[incr serial]]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  lappend rule_nets [list $net $rule $copy]
  $net setNonDefaultRule NULL
}
puts "ECO: rule taken off [llength $rule_nets] nets for routing"

# Route the changed nets at the clock rule's spacing
# With the rule off the clock nets, a new wire could otherwise run beside a clock trunk at
# the minimum spacing. In a trial without this, the decode_trials nets ran along the Metal3
# trunk, which took 47 fF more and moved every clock arrival by up to 56 ps.
set spaced {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$clock_rule ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $clock_rule
    lappend spaced $net
  }
}
puts "ECO: [llength $spaced] changed nets routed at the clock rule"

# Route the changes
detailed_route -output_drc $reports/7_1_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/7_1_eco_antenna.rpt]

# Put back the clock wires that the router left in place
foreach net $spaced {
  $net setNonDefaultRule NULL
}
write_def $build/7_1_eco_routed.def
set list [open $build/7_1_eco_rule_nets.txt w]
foreach entry $rule_nets {
  puts $list [[lindex $entry 0] getName]
}
close $list
set restored 0
if {[llength $rule_nets] > 0} {
  exec python3 flow/eco_same_wires.py --start $build/7_0_start.def --routed $build/7_1_eco_routed.def \
    --nets $build/7_1_eco_rule_nets.txt --same $build/7_1_eco_rule_nets_kept.txt >@ stdout
  set kept {}
  foreach name [split [string trim [exec cat $build/7_1_eco_rule_nets_kept.txt]] "\n"] {
    dict set kept $name 1
  }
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
}
puts "ECO: [llength $rule_nets] nets back on their rule, $restored with their wires of the start"

# Fail on any cell that was added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
  dict unset cells $name
}
foreach name [dict keys $cells] {
  lappend changed "$name removed"
}

set markers [drc_markers $reports/7_1_eco_drc.rpt]
set figures [open $reports/7_1_eco_figures.txt w]
puts $figures "spare_cells_used [llength $used]"
puts $figures "spare_groups_used 4"
puts $figures "nets_released [dict size $touched]"
puts $figures "cells_changed [llength $changed]"
puts $figures "antennas $antennas"
puts $figures "markers $markers"
puts $figures "rule_nets [llength $rule_nets]"
puts $figures "rule_nets_restored $restored"
puts $figures "seconds [expr {[clock seconds] - $start}]"
close $figures
puts [exec cat $reports/7_1_eco_figures.txt]
if {[llength $changed] > 0} {
  error "ECO: [llength $changed] cells changed: [join [lrange $changed 0 4] {; }]"
}
if {$markers > 0 || $antennas > 0} {
  error "ECO: $markers DRC markers and $antennas antenna nets, see $reports/7_1_eco_drc.rpt"
}

source flow/eco_names.tcl
write_db $build/7_1_eco.odb
