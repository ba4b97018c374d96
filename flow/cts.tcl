# Clock tree

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/3_place.odb
source flow/libraries.tcl
source flow/region.tcl
source flow/timing.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_sdf* sg13g2_df*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

# Free the spare flops while the tree takes their clock pins
# The database cannot reconnect a pin of a dont_touch cell (ODB-0370), so the spare flops
# stay free until the tree is built.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# Tree levels and their cells
# Every register sees the same stages: trunk, region, branch, group head, group driver and
# leaf. A group head is a clock gate copy or, for the ungated registers, a buffer. Its
# driver drives at most eight leaves of at most eight registers, so a group holds at most
# 64 registers. Each SRAM clock pin hangs on a branch through a head, a driver and a leaf
# of its own, whose light loads clock it ahead of the registers. The sizes follow the load
# of each level, and the derivation is in the specification's section on the clock tree.
set trunk_buffer sg13g2_buf_16
set trunk_step 400.0
set region_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_8
set free_head_buffer sg13g2_buf_1
set group_buffer sg13g2_buf_4
set memory_head_buffer sg13g2_buf_4
set memory_buffer sg13g2_buf_4
set leaf_buffer sg13g2_buf_2
set group_size 64
set leaf_size 8
set regions 4

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_point {iterm} {
  if {[[$iterm getInst] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

# Split pins into count groups of equal size by place
# Each cut halves the longer side of the group's bounding box.
proc split_cluster {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [list $iterm] [pin_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set first_count [expr {$count / 2}]
  set first_size [expr {round(double([llength $iterms]) * $first_count / $count)}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_cluster [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

# Move a point out of the macros and their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {22 * $dbu}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc legal_point {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x > [$::core xMin] && $new_x < [$::core xMax] && $new_y > [$::core yMin] && $new_y < [$::core yMax]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  return [list $x $y]
}

# Find the centre of a group of pins, outside the macros
proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  return [legal_point [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Give a group of pins a driver of its own at their centre
# The input is a net, or an instance whose input connections the driver copies. A new
# clock net of the driver's name joins its output to the pins.
proc add_driver {master name loads input {point {}}} {
  if {$point eq ""} {
    set point [centre $loads]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {[string match *_p_odb__dbInst $input]} {
    foreach iterm [$input getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  } else {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [output_pin $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# Build the trunk from the clock pin to the core centre
# The buffers stand on a straight line at equal steps, the last one at the centre, and
# that one drives the regions. Wire delay over a step is small against a buffer's, so the
# steps are long.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set start_x [expr {double([$pin_box xMax]) / $dbu}]
set start_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set trunk_count [expr {max(2, int(ceil(($centre_x - $start_x) / $trunk_step)))}]
set sinks [loads_of $clock_net]
set net $clock_net
for {set index 1} {$index <= $trunk_count} {incr index} {
  set x [expr {$start_x + 20.0 + ($centre_x - $start_x - 20.0) * ($index - 1) / ($trunk_count - 1)}]
  set buffer [add_driver $trunk_buffer clock_trunk_$index {} $net [list [expr {round($x * $dbu)}] [expr {round($start_y * $dbu)}]]]
  set net [[output_pin $buffer] getNet]
}
set tree_root $net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tree_root
}
puts "Trunk of $trunk_count $trunk_buffer from ($start_x, $start_y) to ($centre_x, $centre_y) um"

# Sort the sinks of the clock
set gates {}
set memory_pins {}
set free_registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend memory_pins $iterm
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } else {
    lappend free_registers $iterm
  }
}
puts "Clock sinks: [llength $free_registers] ungated registers, [llength $gates] clock gates, [llength $memory_pins] SRAM clock pins"
if {[llength $memory_pins] != 5} {
  error "cts: expected 5 SRAM clock pins, found [llength $memory_pins]"
}

# Give each clock gate one copy per group of its registers
# The copies share the gate's enable, scan enable and clock, and stand at the centre of
# their group.
set heads {}
set copy_list [open $reports/4_cts_gate_copies.txt w]
puts $copy_list [format "%-56s %-48s %9s" "group head" "gated clock net" registers]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set registers [loads_of $gated]
  set count [expr {int(ceil(double([llength $registers]) / $group_size))}]
  set index 0
  foreach group [split_cluster $registers $count] {
    if {$index == 0} {
      $gate setLocation {*}[centre $group]
      set head $gate
    } else {
      set head [add_driver sg13g2_slgcp_1 "[$gate getName]_copy_$index" $group $gate]
    }
    lappend heads $head
    puts $copy_list [format "%-56s %-48s %9d" [$head getName] [[[output_pin $head] getNet] getName] [llength $group]]
    incr index
  }
  puts [format "%s: %d registers in %d groups" [$gate getName] [llength $registers] $count]
}

# Give the ungated registers group heads of their own
# The reset synchronizer's stages form a group of their own. On leaves of different groups
# they would be skewed apart, and hold repair would put a buffer between them.
set synchronizer [lmap iterm $free_registers {
  expr {[string match u_reset_sync.* [[$iterm getInst] getName]] ? $iterm : [continue]}
}]
set free_registers [lmap iterm $free_registers {
  expr {[string match u_reset_sync.* [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
if {[llength $synchronizer] != 2} {
  error "cts: expected 2 reset synchronizer stages, found [llength $synchronizer]"
}
set count [expr {int(ceil(double([llength $free_registers]) / $group_size))}]
set index 0
foreach group [concat [split_cluster $free_registers $count] [list $synchronizer]] {
  set head [add_driver $free_head_buffer clock_free_[incr index] $group $tree_root]
  lappend heads $head
  puts $copy_list [format "%-56s %-48s %9d" [$head getName] [[[output_pin $head] getNet] getName] [llength $group]]
}
close $copy_list

# Give each SRAM clock pin a head, a driver, a delay stage and a leaf beside it
# They stand a few rows from the pin, on the core side of the macro. Without the delay
# stage the light loads brought the SRAM clock 0.26 ns ahead of the register mean even
# with the smallest head, and the skew with the SRAM clock pins reached 0.394 ns.
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set memory_heads {}
foreach iterm $memory_pins {
  lassign [pin_point $iterm] pin_x pin_y
  set offset [expr {($pin_y < $core_middle_y ? 14 : -14) * $dbu}]
  set name [[$iterm getInst] getName]
  set point [list [expr {$pin_x - 2 * $dbu}] [expr {$pin_y + $offset}]]
  set leaf [add_driver $memory_buffer "clock_leaf_$name" [list $iterm] $tree_root $point]
  set delay [add_driver sg13g2_buf_1 "clock_delay_$name" [list [$leaf findITerm A]] $tree_root $point]
  set driver [add_driver $memory_buffer "clock_drive_$name" [list [$delay findITerm A]] $tree_root $point]
  lappend memory_heads [add_driver $memory_head_buffer "clock_memory_$name" [list [$driver findITerm A]] $tree_root $point]
}

# Give each group a driver, and the driver leaves
# A clock gate drives its group's wire poorly, so it drives one buffer beside it, and that
# buffer drives the leaves across the group.
set drivers {}
set leaves 0
foreach head $heads {
  set net [[output_pin $head] getNet]
  set driver [add_driver $group_buffer "clock_drive_[llength $drivers]" [loads_of $net] $net]
  lappend drivers $driver
  set registers [loads_of [[output_pin $driver] getNet]]
  foreach group [split_cluster $registers [expr {int(ceil(double([llength $registers]) / $leaf_size))}]] {
    add_driver $leaf_buffer clock_leaf_[incr leaves] $group [[output_pin $driver] getNet]
  }
}
puts "Group heads: [llength $heads], SRAM heads: [llength $memory_heads], leaf buffers: $leaves"
set heads [concat $heads $memory_heads]

# Join the group heads by branches, and the branches by regions
# Both levels split the heads by place into groups of equal count, so that every branch
# drives about the same load over about the same distance.
set head_pins [lmap head $heads {
  expr {[[$head getMaster] getName] eq "sg13g2_slgcp_1" ? [$head findITerm CLK] : [$head findITerm A]}
}]
set branch_count [expr {$regions * int(ceil(double([llength $head_pins]) / 8 / $regions))}]
set branches {}
set index 0
foreach group [split_cluster $head_pins $branch_count] {
  lappend branches [add_driver $branch_buffer clock_branch_[incr index] $group $tree_root]
}
set index 0
foreach group [split_cluster [lmap branch $branches {$branch findITerm A}] $regions] {
  add_driver $region_buffer clock_region_[incr index] $group $tree_root
}
puts "Regions: $regions, branches: $branch_count, for [llength $head_pins] group heads"
set tree_loads [llength [loads_of $tree_root]]
if {$tree_loads != $regions} {
  error "cts: the trunk drives $tree_loads pins, expected $regions"
}

# Hold the spare flops again, each on a leaf
set hung 0
foreach inst $spare_flops {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match clock_leaf_* [$driver getName]]} {
    incr hung
  }
  $inst setDoNotTouch 1
}
if {$hung != [llength $spare_flops]} {
  error "cts: $hung of [llength $spare_flops] spare flops on a leaf"
}
puts "Spare flops on leaves: $hung"
join_regions
detailed_placement
set_propagated_clock [all_clocks]

# Mark the nets above the leaves with double spacing
# The trunk, regions, branches and group heads switch at the full clock rate or drive
# long wires, so they keep a free track on each side against coupling. The leaf nets
# keep the default rule.
create_ndr -name clock_double_space -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2} \
  -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set upper_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_trunk_* $name] && ![string match clock_region_* $name] && ![string match clock_branch_* $name] \
    && ![string match clock_drive_* $name] && [lsearch -exact $heads $inst] < 0} continue
  assign_ndr -ndr clock_double_space -net [[[output_pin $inst] getNet] getName]
  incr upper_nets
}
puts "Nets with double spacing: $upper_nets"

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source flow/timing.tcl
estimate_parasitics -placement

proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [concat sg13g2_slgcp_1 [::clock_arrival::macros]]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set arrivals [$inst findITerm [$pin port_name]] [expr {[dict get $corners slow] * 1e9}]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc arrival {iterm} {
  set sta_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk slow] * 1e9}]
}

proc slew {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

# Find the sinks below a cell, through the given number of cells
proc sinks_below {inst depth} {
  set cells [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set cells [concat {*}[lmap cell $cells {lmap iterm [loads_of [[output_pin $cell] getNet]] {$iterm getInst}}]]
  }
  return [concat {*}[lmap cell $cells {loads_of [[output_pin $cell] getNet]}]]
}

proc sink_mean {inst depth} {
  return [mean [lmap iterm [sinks_below $inst $depth] {arrival $iterm}]]
}

# Size cells to bring the arrival below each within a tolerance of its target
# A swapped cell loses the parasitic estimate of its nets, so every size is measured on
# all the cells at once after a fresh estimate. Each cell then takes the smallest size
# within the tolerance, or else the size that came nearest, among the sizes that keep
# the slew at its loads within the limit. The cells drive separate nets, so one cell's
# size barely moves another's arrival.
proc size_to_targets {cells masters depth targets tolerance} {
  set table {}
  set slews {}
  foreach master $masters {
    foreach cell $cells {
      $cell swapMaster [$::db findMaster $master]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach cell $cells {
      set sinks [sinks_below $cell $depth]
      dict set table $cell $master [mean [lmap iterm $sinks {arrival $iterm}]]
      dict set slews $cell $master [tcl::mathfunc::max {*}[lmap iterm [loads_of [[output_pin $cell] getNet]] {slew $iterm}]]
    }
  }
  set chosen {}
  foreach cell $cells {
    set allowed [lmap master $masters {
      expr {[dict get $slews $cell $master] <= $::sink_slew_limit ? $master : [continue]}
    }]
    if {[llength $allowed] == 0} {
      set allowed [lrange $masters end end]
    }
    set best [lindex $allowed 0]
    foreach master $allowed {
      set error [expr {abs([dict get $table $cell $master] - [dict get $targets $cell])}]
      if {$error <= $tolerance} {
        set best $master
        break
      }
      if {$error < abs([dict get $table $cell $best] - [dict get $targets $cell])} {
        set best $master
      }
    }
    $cell swapMaster [$::db findMaster $best]
    dict incr chosen $best
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return $chosen
}

# Keep the clock slew at the loads of a sized cell below this at the slow corner
# Sign-off limits the slew at the register clock pins to 150 ps at the typical corner. A
# limit of 0.22 ns here gave 145.3 ps there after routing, too close, so the limit is 0.21 ns.
# A derivative with a lower slew limit gives its own with CTS_SINK_SLEW.
set sink_slew_limit 0.21
if {[info exists ::env(CTS_SINK_SLEW)] && $::env(CTS_SINK_SLEW) ne ""} {
  set sink_slew_limit $::env(CTS_SINK_SLEW)
}
puts "Clock slew limit at the loads of sized cells: $sink_slew_limit ns at the slow corner"

proc spread {values} {
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Size the group drivers to the mean arrival of the gated groups
# Groups differ in spread and in the distance from their branch, and a buffer head is
# faster than a clock gate, so each driver takes the size whose group comes nearest.
sta::worst_slack_cmd max
set gated_drivers [lmap driver $drivers {
  set head [net_driver [[$driver findITerm A] getNet]]
  expr {[[$head getMaster] getName] eq "sg13g2_slgcp_1" ? $driver : [continue]}
}]
set target [mean [lmap driver $gated_drivers {sink_mean $driver 1}]]
puts [format "Group means %s, target %.3f ns" [spread [lmap driver $drivers {sink_mean $driver 1}]] $target]
set targets [dict create]
foreach driver $drivers {
  dict set targets $driver $target
}
set sizes [size_to_targets $drivers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 1 $targets 0.03]
puts [format "Group drivers sized: %s, group means %s" $sizes [spread [lmap driver $drivers {sink_mean $driver 1}]]]

# Size the leaves to the same target
# A leaf far from its driver, or with a long wire to its registers, comes late.
set leaves [concat {*}[lmap driver $drivers {lmap iterm [loads_of [[output_pin $driver] getNet]] {$iterm getInst}}]]
foreach leaf $leaves {
  dict set targets $leaf $target
}
puts [format "Leaf means %s" [spread [lmap leaf $leaves {sink_mean $leaf 0}]]]
set sizes [size_to_targets $leaves {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 0 $targets 0.04]
puts [format "Leaves sized: %s, leaf means %s" $sizes [spread [lmap leaf $leaves {sink_mean $leaf 0}]]]

# Size the SRAM heads to the lead of the specification
# The skew with the SRAM clock pins runs from the earliest SRAM to the latest register, so
# the lead is held at 0.22 ns, where the latest register is about 0.13 ns after the mean.
set memory_lead 0.22
set register_mean [mean [dict values [register_arrivals]]]
foreach head $memory_heads {
  dict set targets $head [expr {$register_mean - $memory_lead}]
}
set sizes [size_to_targets $memory_heads {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 3 $targets 0.03]
foreach head $memory_heads {
  puts [format "%s: %s, clock at %.3f ns, register mean %.3f ns" [$head getName] [[$head getMaster] getName] \
    [sink_mean $head 3] $register_mean]
}
join_regions
detailed_placement
estimate_parasitics -placement

# Measure insertion delay and skew, memory clock pins included
proc clock_figures {file} {
  set report [open $file w]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {sg13g2_slgcp_1}] clk] {
    set kind [expr {[string match RM_IHPSG13* [[[$pin instance] cell] name]] ? "memory" : "flop"}]
    dict for {corner seconds} $corners {
      dict lappend arrivals $corner,$kind [expr {$seconds * 1e9}]
      dict lappend arrivals $corner,all [expr {$seconds * 1e9}]
    }
  }
  foreach corner {slow fast} {
    set all [dict get $arrivals $corner,all]
    set flops [dict get $arrivals $corner,flop]
    set memories [dict get $arrivals $corner,memory]
    puts $report [format "%-5s insertion delay %.3f ns, skew %.3f ns, flops %.3f to %.3f ns, memories %.3f to %.3f ns, %d sinks" \
      $corner [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] [llength $all]]
  }
  close $report
  puts [exec cat $file]
}
clock_figures $reports/4_cts_clock_before_repair.txt

# Count the clock cells by level and size
set clock_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict incr clock_cells "gate sg13g2_slgcp_1"
    continue
  }
  if {[catch {output_pin $inst} pin] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} continue
  set level other
  regexp {^clock_([a-z]+)_} [$inst getName] -> level
  dict incr clock_cells "$level [[$inst getMaster] getName]"
}
set cell_report [open $reports/4_cts_clock_cells.txt w]
dict for {key count} $clock_cells {
  puts $cell_report [format "%-8s %-16s %5d" {*}$key $count]
}
close $cell_report
puts [exec cat $reports/4_cts_clock_cells.txt]

# Repair slew, capacitance and fanout
repair_design

# Repair setup, then hold at both corners
# Hold repair puts delay cells on the memory inputs, whose hold times reach 1 ns at the
# slow corner, and on the short scan paths.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_hold -hold_margin 0.05 -max_buffer_percent 30
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing and the tree
estimate_parasitics -placement
set timing $reports/4_cts_timing.txt
set summary [open $timing w]
puts $summary "worst setup slack, slow corner: [format %.3f [sta::worst_slack -corner slow -max]] ns"
puts $summary "worst setup slack, fast corner: [format %.3f [sta::worst_slack -corner fast -max]] ns"
puts $summary "worst hold slack, slow corner: [format %.3f [sta::worst_slack -corner slow -min]] ns"
puts $summary "worst hold slack, fast corner: [format %.3f [sta::worst_slack -corner fast -min]] ns"
close $summary
tee -quiet -append -file $timing [list report_tns -digits 3]
tee -quiet -append -file $timing [list report_design_area]
tee -quiet -append -file $timing [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $timing
report_checks -corner slow -path_delay max -group_path_count 2 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $timing
puts [exec head -6 $timing]
clock_figures $reports/4_cts_clock.txt

write_db $build/4_cts.odb
