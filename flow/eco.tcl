# Timing ECO on the routed database

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set threads $::env(NUM_THREADS)
set start [clock seconds]
file delete -force $reports/5_2_eco_drc.rpt

# Read the routed design and its parasitics
# The SPEF comes from an extraction session of its own. This session never extracts,
# because extraction drops the router's patches from the database in memory, and a
# detailed route after it ended with about 258,000 shorts and minimum-area markers.
read_db $build/5_route.odb
source flow/eco_names.tcl
set spef $build/5_2_eco_before.spef
source flow/eco_timing.tcl
source flow/region.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_sdf* sg13g2_df* sg13g2_fill* sg13g2_decap*}
set_thread_count $threads
set block [ord::get_db_block]

# Note the spare cells, which must be held
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![$inst isDoNotTouch]} {
    error "ECO: spare cell [$inst getName] is not dont_touch"
  }
  dict set spares [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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

# Judge the routed design
set before [figures]
set antennas [check_antennas -report_file $reports/5_2_eco_antenna_before.rpt]
dict set before antennas $antennas
puts "ECO before: $before"
set setup [expr {min([dict get $before setup_slow], [dict get $before setup_fast])}]
set hold [expr {min([dict get $before hold_slow], [dict get $before hold_fast])}]
set slews [dict get $before slews]
set capacitances [dict get $before capacitances]

# Find the clock nets that come early
# With ECO_CLOCK_SKEW set, a clock net whose sinks all lie more than that skew before the
# latest register or SRAM clock pin gets a buffer in front of them, so that the skew over
# those pins meets a derivative's target. The tree's balancing can only speed a group up.
set early_nets {}
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) ne ""} {
  source flow/clock_latency.tcl
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set latency [clock_latency $pin]
    if {$latency ne ""} {
      lappend arrivals [list $latency $pin]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
  set early {}
  foreach entry $arrivals {
    lassign $entry latency pin
    if {$latency < $latest - $::env(ECO_CLOCK_SKEW)} {
      dict lappend early [get_full_name [$pin net]] [get_full_name $pin]
    }
  }
  dict for {net pins} $early {
    set loads [lmap iterm [[$block findNet [string map {[ \\[ ] \\]} $net]] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == [llength $pins]} {
      dict set early_nets $net $pins
    }
  }
  puts [format "ECO: latest clock arrival %.3f ns, %d early pins, %d clock nets to delay" $latest \
    [llength [concat {*}[dict values $early]]] [dict size $early_nets]]
}

# ECO_SETUP_TARGET gives a derivative a setup target above zero
set setup_target 0.0
if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_SETUP_TARGET) ne ""} {
  set setup_target $::env(ECO_SETUP_TARGET)
}
set repair [expr {$::env(ECO_REPAIR) eq "1"}]
set timing_repair [expr {$repair && ($setup < $setup_target || $hold < 0 || $slews > 0 || $capacitances > 0
  || [dict size $early_nets] > 0)}]
set rerouted 0
set markers 0
set rounds 0

if {$timing_repair} {
  # Note every cell
  remove_fillers
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted parasitics
  # The nets that the repair changes get placement estimates until the next extraction,
  # so setup is repaired with a margin. The source is set without estimating, which keeps
  # the SPEF on every other net.
  est::set_parasitics_src placement
  set setup_margin [expr {$setup_target + 0.1}]

  # Release the wires on the paths that setup repair can reach
  # The resizer builds the buffer tree of a routed net from its wire, and it stopped on
  # the wire of a net in the worst path with RSZ-0074 (route to 1 of 3 pins). A net
  # without a wire gets a Steiner tree, and the released nets are routed again below.
  set released {}
  if {$setup < $setup_target} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$setup_margin + 0.2}]] {
      foreach pin [[$path_end path] pins] {
        if {[$pin net] eq "NULL"} continue
        set net [sta::sta_to_db_net [$pin net]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
        dict set released [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "ECO: released the wires of [dict size $released] nets on failing paths"

  global_route -start_incremental

  # Delay the early clock nets by one buffer beside their first sink
  set index 0
  dict for {net pins} $early_nets {
    lassign [[sta::sta_to_db_inst [[get_pins [lindex $pins 0]] instance]] getLocation] x y
    set name clock_early_[incr index]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets $net] -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name $name -net_name ${name}_net
    puts "ECO: $name delays [llength $pins] clock pins of $net"
  }
  if {$slews > 0 || $capacitances > 0} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < 0 || [dict size $early_nets] > 0} {
    repair_hold -hold_margin 0.05
  }

  # Hold every unchanged cell while the new and resized cells are legalized
  # The resizer leaves a locked cell alone, so the cells are locked only here.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_regions
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Release the wires of every net whose pins changed or moved
  set touched $released
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $touched]
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion_repair.rpt

  # Route the changes, then fill again
  detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  fill
}

# Repair antennas, a bounded number of rounds
# Each round reroutes only the nets that got a diode or a jumper.
if {$repair} {
  while {[check_antennas -report_file $reports/5_2_eco_antenna.rpt] > 0 && $rounds < 3} {
    incr rounds
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 20
    fill
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  }
}
set antennas_left [check_antennas -report_file $reports/5_2_eco_antenna.rpt]

# Refuse a database with DRC markers or antennas left
if {$timing_repair || $rounds > 0} {
  set markers [drc_markers $reports/5_2_eco_drc.rpt]
  check_placement -verbose
}
set figures [open $reports/5_2_eco_repair.txt w]
puts $figures "repair $repair"
puts $figures "timing_repair $timing_repair"
dict for {name value} $before {
  puts $figures "$name $value"
}
puts $figures "rerouted $rerouted"
puts $figures "markers $markers"
puts $figures "antenna_rounds $rounds"
puts $figures "antennas_left $antennas_left"
puts $figures "seconds [expr {[clock seconds] - $start}]"
close $figures
if {$repair && ($markers > 0 || $antennas_left > 0)} {
  error "ECO: $markers DRC markers and $antennas_left antenna nets left, see $reports/5_2_eco_drc.rpt"
}

# Check that the spare cells kept their places and sizes
dict for {name place} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
    error "ECO: spare cell $name was moved, resized or removed"
  }
}
puts "ECO: [dict size $spares] spare cells held"

source flow/eco_names.tcl
write_db $build/5_2_eco_repaired.odb
