# Floorplan and scan target check

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bluefish_rsd"}]
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/reports"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
set check_report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$reports/3_floorplan_check.txt"}]
set failures 0
set results {}

proc result {verdict item detail} {
  upvar #0 failures failures results results
  set line [format "%-5s %-34s %s" $verdict $item $detail]
  puts $line
  lappend results $line
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc check {item condition detail} {
  result [expr {$condition ? "PASS" : "FAIL"}] $item $detail
}

# Read one 'set NAME VALUE' from a flow script
proc flow_setting {script name} {
  if {![file readable $script]} {
    result FAIL "setting $name" "$script is missing"
    return {}
  }
  set text [read [set channel [open $script]]]
  close $channel
  if {![regexp -line "^\\s*set $name\\s+(\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
    result FAIL "setting $name" "no numeric 'set $name' in $script"
    return {}
  }
  return $value
}

# Read one figure from a report line
proc report_figure {text label} {
  if {![regexp -line "^$label\\s+(\[0-9.\]+)" $text -> value]} {
    result FAIL "report $label" "no line '$label' in the floorplan report"
    return {}
  }
  return $value
}

proc near {value target tolerance} {
  return [expr {$value ne "" && abs($value - $target) <= $tolerance}]
}

# Plan targets
set target_utilization 0.54
set placed_highest 60
set compact [expr {[info exists ::env(CHECK_PLAN)] && $::env(CHECK_PLAN) eq "compact"}]
if {$compact} {
  set target_utilization 0.60
  set placed_highest 68
}
set target_aspect 1.6
set target_channel 40.0
set target_chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set forbidden_layer TopMetal2
set memories {
  u_list_ram   {edge north side west   orient R0 facing south}
  u_poly_ram   {edge north side middle orient R0 facing south}
  u_frame_ram0 {edge south side middle orient MX facing north}
  u_frame_ram1 {edge south side middle orient MX facing north}
  u_corr_ram   {edge south side east   orient MX facing north}
}
set spare_groups [expr {$compact ? 68 : 69}]
set spare_group {
  sg13g2_sdfrbpq_1 1 sg13g2_xnor2_1 1 sg13g2_xor2_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_inv_1 1 sg13g2_buf_1 1 sg13g2_tiehi 1 sg13g2_tielo 2
}
set spare_reach 105.0
set spare_share 2.0
set tie_loads 8
set pin_rules {
  clk           {side west  layer Metal3}
  rst_n         {side west  layer Metal3}
  s_axis_*      {side west  layer Metal3}
  m_axis_*      {side east  layer Metal3}
  scan_*        {side south layer Metal2}
}

puts "Checking $database against the floorplan and scan targets"

# Flow settings
set utilization [flow_setting flow/floorplan.tcl utilization]
if {[info exists ::env(FLOORPLAN_UTILIZATION)] && $::env(FLOORPLAN_UTILIZATION) ne ""} {
  set utilization $::env(FLOORPLAN_UTILIZATION)
}
set aspect [flow_setting flow/floorplan.tcl aspect]
set channel [flow_setting flow/floorplan.tcl channel]
set halo_side [flow_setting flow/floorplan.tcl halo_side]
set halo_pins [flow_setting flow/floorplan.tcl halo_pins]
if {$utilization ne ""} {
  check "setting utilization" [near $utilization $target_utilization 1e-6] "$utilization (target $target_utilization)"
}
if {$aspect ne ""} {
  check "setting aspect" [near $aspect $target_aspect 1e-6] "$aspect (target $target_aspect)"
}
if {$channel ne ""} {
  check "setting channel" [expr {$channel >= $target_channel}] "$channel um (target $target_channel um)"
}
if {$halo_side ne "" && $halo_pins ne ""} {
  check "setting halos" [expr {$halo_side > 0 && $halo_pins > 0}] "$halo_side um at the sides, $halo_pins um at the pin edge"
}

# Routing layer settings in every flow script
set layer_settings 0
foreach script [lsort [glob -nocomplain flow/*.tcl]] {
  set text [read [set channel_file [open $script]]]
  close $channel_file
  foreach {line options} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} $text] {
    incr layer_settings
    foreach {kind range} $options {
      if {![regexp {^(Metal[1-5]|TopMetal[12])-(Metal[1-5]|TopMetal[12])$} $range -> bottom top]} {
        result FAIL "routing layers" "$script: '$range' is not a layer range"
        continue
      }
      check "routing layers $kind" [expr {$top in $signal_layers}] "$script: $range"
    }
  }
}
check "routing layer settings" [expr {$layer_settings > 0}] "$layer_settings set_routing_layers command(s) in flow/*.tcl"

# Floorplan report
set floorplan_report $reports/2_floorplan.txt
if {![file readable $floorplan_report]} {
  result FAIL "floorplan report" "$floorplan_report is missing"
  set report_text ""
} else {
  set report_text [read [set channel_file [open $floorplan_report]]]
  close $channel_file
}
set sized_utilization [report_figure $report_text "utilization at this size"]
if {$sized_utilization ne ""} {
  check "utilization at sizing" [near $sized_utilization [expr {100 * $target_utilization}] 0.5] \
    "$sized_utilization % of the core (target [expr {100 * $target_utilization}] %)"
}

# Database
if {![file readable $database]} {
  result FAIL "database" "$database is missing"
} else {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

  # Outline
  check "core outline" [near [expr {$core_width / $core_height}] $target_aspect 0.02] \
    [format "%.2f x %.2f um, %.3f:1, wide east to west" $core_width $core_height [expr {$core_width / $core_height}]]

  # Utilization of the placed design, filler and decap cells left out
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set placed_utilization [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]
  check "utilization placed" [expr {$placed_utilization >= 100 * $target_utilization - 0.5 && $placed_utilization <= $placed_highest}] \
    [format "%.1f %% (%d cells, %.0f um2 of cells, %.0f um2 of macros; at most %d %% before the clock tree)" \
      $placed_utilization $cells $cell_area $macro_area $placed_highest]

  # Macros by instance
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [lindex [split [$inst getName] .] 0] $inst
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $memories $name]} {
      result FAIL "macro $name" "not in the floorplan plan"
    }
  }
  dict for {name rule} $memories {
    if {![dict exists $found $name]} {
      result FAIL "macro $name" "not found"
      continue
    }
    set inst [dict get $found $name]
    set box [$inst getBBox]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set problems {}

    # Edge and position
    set edge [dict get $rule edge]
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
      lappend problems "not flush with the north core edge"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      lappend problems "not flush with the south core edge"
    }
    switch [dict get $rule side] {
      west {
        if {[$box xMin] != [$core xMin]} {
          lappend problems "not flush with the west core edge"
        }
      }
      east {
        if {[$box xMax] != [$core xMax]} {
          lappend problems "not flush with the east core edge"
        }
      }
    }

    # Orientation and the side its pins face
    set bottom 0
    set top 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set pin [$mterm getBBox]
      if {[$pin yMin] == 0} {
        incr bottom
      } elseif {[$pin yMax] == [$master getHeight]} {
        incr top
      }
    }
    if {$bottom > 0 && $top == 0} {
      set facing [expr {$orient in {R0 MY} ? "south" : "north"}]
    } elseif {$top > 0 && $bottom == 0} {
      set facing [expr {$orient in {R0 MY} ? "north" : "south"}]
    } else {
      set facing unknown
    }
    if {$orient ne [dict get $rule orient]} {
      lappend problems "orientation $orient, planned [dict get $rule orient]"
    }
    if {$facing ne [dict get $rule facing]} {
      lappend problems "pins face $facing, planned [dict get $rule facing]"
    }

    # Keep-out
    set keep_out [list [expr {[$box xMin] - round($halo_side * $dbu)}] [expr {[$box yMin] - round($halo_pins * $dbu)}] \
      [expr {[$box xMax] + round($halo_side * $dbu)}] [expr {[$box yMax] + round($halo_pins * $dbu)}]]
    set intruders 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [lindex $keep_out 0] && [$cell_box xMin] < [lindex $keep_out 2] &&
          [$cell_box yMax] > [lindex $keep_out 1] && [$cell_box yMin] < [lindex $keep_out 3]} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      lappend problems "$intruders cell(s) inside the keep-out"
    }
    check "macro $name" [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join $problems ", "] : "[dict get $rule edge] edge, $orient, pins facing $facing, keep-out clear"}]
  }

  # Channels and centring of the memory rows
  if {[dict size $found] == 5} {
    set list_box [[dict get $found u_list_ram] getBBox]
    set poly_box [[dict get $found u_poly_ram] getBBox]
    set frame0_box [[dict get $found u_frame_ram0] getBBox]
    set frame1_box [[dict get $found u_frame_ram1] getBBox]
    set corr_box [[dict get $found u_corr_ram] getBBox]
    set gap [expr {double([$poly_box xMin] - [$list_box xMax]) / $dbu}]
    check "channel list to polynomial" [expr {$gap >= $target_channel - 0.01}] [format "%.2f um" $gap]
    set gap [expr {double([$frame1_box xMin] - [$frame0_box xMax]) / $dbu}]
    check "channel between frame banks" [near $gap $target_channel 0.5] [format "%.2f um (planned %.0f)" $gap $target_channel]
    set gap [expr {double([$corr_box xMin] - [$frame1_box xMax]) / $dbu}]
    check "channel frame to correction" [expr {$gap >= $target_channel - 0.01}] [format "%.2f um" $gap]
    check "polynomial store centred" [expr {[$poly_box xMin] < $core_middle && [$poly_box xMax] > $core_middle}] \
      [format "spans %.1f to %.1f um, core middle %.1f um" [expr {double([$poly_box xMin]) / $dbu}] \
        [expr {double([$poly_box xMax]) / $dbu}] [expr {double($core_middle) / $dbu}]]
    check "frame banks centred" [expr {[$frame0_box xMin] < $core_middle && [$frame1_box xMax] > $core_middle}] \
      [format "span %.1f to %.1f um" [expr {double([$frame0_box xMin]) / $dbu}] [expr {double([$frame1_box xMax]) / $dbu}]]
    set scan_limit [$frame0_box xMin]
  } else {
    set scan_limit [$core xMax]
  }

  # Pins
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set scan_inputs 0
  set scan_outputs 0
  set signal_pins 0
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      check "supply pins $name" [expr {$layers eq {TopMetal1}}] "on [join $layers {, }]"
      continue
    }
    set rule {}
    foreach {pattern candidate} $pin_rules {
      if {[string match $pattern $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule eq ""} {
      result FAIL "pin $name" "no side planned for this port"
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      result FAIL "pin $name" "[llength $boxes] shapes, expected 1"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    set problems {}
    if {$side ne [dict get $rule side]} {
      lappend problems "on the $side edge, planned [dict get $rule side]"
    }
    if {$layer ne [dict get $rule layer]} {
      lappend problems "on $layer, planned [dict get $rule layer]"
    }
    if {$name eq "clk" && abs(([$box yMin] + [$box yMax]) / 2.0 - $die_middle) > 0.02 * [$die dy]} {
      lappend problems "not at the middle of the west edge"
    }
    if {!$compact && [string match scan_* $name] && [$box xMax] > $scan_limit} {
      lappend problems "east of the frame banks' west edge"
    }
    if {[string match scan_in* $name]} {
      incr scan_inputs
    }
    if {[string match scan_out* $name]} {
      incr scan_outputs
    }
    if {[llength $problems] > 0} {
      result FAIL "pin $name" [join $problems ", "]
      incr misplaced
    }
    incr signal_pins
  }
  check "pin sides and layers" [expr {$misplaced == 0}] "$misplaced of $signal_pins signal ports off their planned edge or layer"

  # Pin order of release 1.x on each edge
  if {$compact} {
    source flow/pins.tcl
    set earlier [abstract_pins $::env(PIN_ORDER_LEF)]
    lassign [abstract_size $earlier] earlier_width earlier_height
    foreach edge {west east south} {
      set before {}
      set now {}
      dict for {name pin} $earlier {
        if {[abstract_edge $pin $earlier_width $earlier_height] ne $edge} continue
        lappend before [list $name [expr {$edge eq "south" ? [lindex $pin 1] : [lindex $pin 2]}]]
        set box [[$block findBTerm $name] getBBox]
        lappend now [list $name [expr {$edge eq "south" ? [$box xMin] : [$box yMin]}]]
      }
      set before [lmap entry [lsort -real -index 1 $before] {lindex $entry 0}]
      set now [lmap entry [lsort -integer -index 1 $now] {lindex $entry 0}]
      check "pin order $edge" [expr {$before eq $now && [llength $now] > 0}] \
        "[llength $now] pins in the order of $::env(PIN_ORDER_LEF)[expr {$before eq $now ? "" : ", found $now"}]"
    }
  }

  # Scan ports and chains
  check "scan ports" [expr {$scan_inputs == $target_chains && $scan_outputs == $target_chains}] \
    "$scan_inputs scan inputs, $scan_outputs scan outputs on the south edge"
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {[file exists flow/scan.tcl]} {
    set chains 0
    foreach index [lsort -integer [lmap bterm [$block getBTerms] {
      if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
      set index
    }]] {
      set net [[$block findBTerm "scan_out\[$index\]"] getNet]
      for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          incr chains
          break
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master] && ![string match scan_out_gate_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
      }
    }
    check "scan chains" [expr {$chains == $target_chains}] "$chains of $target_chains scan outputs driven by a scan flop through buffers and the output gate, $scan_flops scan flops, $spare_flops spare flops left out"
  } else {
    result NOTE "scan chains" "not judged: the flow has no scan stage yet (flow/scan.tcl), $scan_flops scan flops"
  }

  # Spare groups by name and content
  set spares {}
  set spare_area 0.0
  set design_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string match spare_* [$inst getName]]} {
      set design_area [expr {$design_area + $area}]
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      set group unnamed
    }
    dict lappend spares $group $inst
  }
  set mismatched {}
  dict for {group insts} $spares {
    set found {}
    foreach inst $insts {
      dict incr found [[$inst getMaster] getName]
    }
    set expected [dict create {*}$spare_group]
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
      lappend mismatched "$group ([join [lmap {master count} [lsort -stride 2 $found] {string cat "$count $master"}] {, }])"
    }
  }
  set group_count [dict size $spares]
  check "spare groups" [expr {$group_count == $spare_groups && [llength $mismatched] == 0}] \
    [expr {[llength $mismatched] ? "$group_count groups, [llength $mismatched] unlike the planned group: [join [lrange $mismatched 0 2] {; }]" :
      "$group_count groups of $spare_groups planned, each [join [lmap {master count} $spare_group {string cat "$count $master"}] {, }]"}]

  # Spare cells held in place and kept from repair
  set loose {}
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  dict for {group insts} $spares {
    set bottom Inf
    set top -Inf
    foreach inst $insts {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
        lappend loose "[$inst getName] [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : {, not dont_touch}}]"
      }
      set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
    if {$top - $bottom > 2 * $row_height} {
      lappend loose "group $group spans [expr {($top - $bottom) / $row_height}] rows"
    }
  }
  check "spare placement" [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] problem(s): [join [lrange $loose 0 2] {; }]" :
      "every spare cell FIRM and dont_touch, each group within two rows"}]

  # Spread of the groups over the rows
  # Points every 10 um along each row, and its ends, are measured to the nearest group centre.
  set centres {}
  dict for {group insts} $spares {
    set left Inf
    set bottom Inf
    set right -Inf
    set top -Inf
    foreach inst $insts {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
    lappend centres [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]
  }
  set radius Inf
  set farthest "no group"
  if {[llength $centres] > 0} {
    set radius 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set offsets {}
      foreach {centre_x centre_y} $centres {
        lappend offsets $centre_x [expr {($centre_y - $y) * ($centre_y - $y)}]
      }
      set right [expr {double([$box xMax]) / $dbu}]
      for {set x [expr {double([$box xMin]) / $dbu}]} {1} {set x [expr {min($x + 10.0, $right)}]} {
        set nearest Inf
        foreach {centre_x offset} $offsets {
          set square [expr {($centre_x - $x) * ($centre_x - $x) + $offset}]
          if {$square < $nearest} {
            set nearest $square
          }
        }
        if {$nearest > $radius * $radius} {
          set radius [expr {sqrt($nearest)}]
          set farthest [format "(%.1f, %.1f) um" $x $y]
        }
        if {$x >= $right} break
      }
    }
  }
  check "spare spread" [expr {$radius <= $spare_reach}] \
    [format "covering radius %.1f um over the rows (limit %.0f um), farthest point %s" $radius $spare_reach $farthest]

  # Spare area against the design's cells
  set share [expr {$design_area > 0 ? 100 * $spare_area / $design_area : Inf}]
  check "spare area" [expr {$share <= $spare_share}] \
    [format "%.0f um2, %.2f%% of %.0f um2 of design cells (limit %.1f%%)" $spare_area $share $design_area $spare_share]

  # Read the spares that an ECO used
  # A listed spare may sit on live nets. Each listed name must be a spare cell of the design.
  set listed {}
  set listed_groups {}
  if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
    set list_file $::env(CHECK_USED_SPARES)
    if {![file readable $list_file]} {
      result FAIL "used spares" "$list_file is missing"
    } else {
      set unknown {}
      foreach line [lrange [split [string trim [exec cat $list_file]] "\n"] 1 end] {
        set name [lindex $line 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(\d+)_} $name -> group]} {
          lappend unknown $name
          continue
        }
        dict set listed $name 1
        dict set listed_groups $group 1
      }
      check "used spares" [expr {[llength $unknown] == 0 && [dict size $listed] > 0}] \
        [expr {[llength $unknown] ? "[llength $unknown] listed name(s) not spare cells: [join [lrange $unknown 0 2] {, }]" :
          "[dict size $listed] spare cells in [dict size $listed_groups] groups listed in $list_file"}]
    }
  }

  # Spare pins off the live nets
  # An input must sit on a net that only a spare tie drives and only spare pins load, an
  # output must be open. The flop clock is the one exception: it sits on the clock. A tie may
  # be left without loads in a group whose cells an ECO used.
  set live {}
  set clocked 0
  set ties_checked 0
  dict for {group insts} $spares {
    foreach inst $insts {
      if {[dict exists $listed [$inst getName]]} continue
      set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set on_clock [expr {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net getName] eq "clk")}]
          foreach driver [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {[$driver isOutputSignal] && [string match spare_* [[$driver getInst] getName]]} {
              set on_clock 0
            }
          }
          if {$on_clock} {
            incr clocked
          } else {
            lappend live "$pin is not on the clock"
          }
          continue
        }
        if {[$iterm isOutputSignal] && !$tie} {
          if {$net ne "NULL"} {
            lappend live "$pin drives [$net getName]"
          }
          continue
        }
        if {$net eq "NULL"} {
          lappend live "$pin is open"
          continue
        }
        set drivers {}
        set loads 0
        foreach other [$net getITerms] {
          set name "[[$other getInst] getName]/[[$other getMTerm] getName]"
          if {[$other isOutputSignal]} {
            lappend drivers $name
            if {![string match spare_* $name] || ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
              lappend live "$pin: [$net getName] is driven by $name"
            }
          } elseif {![string match spare_* $name]} {
            lappend live "$pin: [$net getName] also loads $name"
          } else {
            incr loads
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend live "$pin: [$net getName] reaches a port"
        }
        if {[llength $drivers] != 1} {
          lappend live "$pin: [$net getName] has [llength $drivers] drivers"
        }
        if {$tie} {
          incr ties_checked
          if {($loads == 0 && ![dict exists $listed_groups $group]) || $loads > $tie_loads} {
            lappend live "$pin drives $loads spare pins (1 to $tie_loads)"
          }
          if {![$net isDoNotTouch]} {
            lappend live "[$net getName] is not dont_touch"
          }
        }
      }
    }
  }
  set live [lsort -unique $live]
  check "spare pins off live nets" [expr {[llength $live] == 0 && $group_count > 0}] \
    [expr {[llength $live] ? "[llength $live] problem(s): [join [lrange $live 0 2] {; }]" :
      "inputs on $ties_checked spare ties of at most $tie_loads loads, outputs open; exception: $clocked spare flop clocks on the clock, [dict size $listed] listed spares in use"}]

  # Spare flops off the scan chains
  set chained {}
  set spare_flop_count 0
  dict for {group insts} $spares {
    foreach inst $insts {
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
      incr spare_flop_count
      set pins [expr {[dict exists $listed [$inst getName]] ? {SCD SCE} : {SCD SCE Q}}]
      foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {![string match spare_* $name]} {
            lappend chained "[$inst getName]/$pin meets $name"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend chained "[$inst getName]/$pin meets a port"
        }
      }
    }
  }
  check "spares off the scan chains" [expr {[llength $chained] == 0 && $spare_flop_count == $group_count}] \
    [expr {[llength $chained] ? "[llength $chained] connection(s): [join [lrange $chained 0 2] {; }]" :
      "$spare_flop_count spare flops, scan input, scan enable and output on spare ties or open"}]

  # Supply layers in the grid
  set stripe_layers {}
  set via_layers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      result FAIL "supply net $net_name" "missing"
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          dict set via_layers [[$via getTopLayer] getName] 1
          dict set via_layers [[$via getBottomLayer] getName] 1
        } else {
          dict set stripe_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set stripes [lsort [dict keys $stripe_layers]]
  check "supply layers" [expr {$stripes eq [lsort $supply_layers]}] \
    "stripes and rails on [join $stripes {, }], planned [join $supply_layers {, }]"
  set used [dict merge $stripe_layers $via_layers]

  # Signal layers in the database
  set tech [[ord::get_db] getTech]
  set high_tracks {}
  foreach layer {TopMetal1 TopMetal2} {
    if {[$block findTrackGrid [$tech findLayer $layer]] ne "NULL"} {
      lappend high_tracks $layer
    }
  }
  set signal_high 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer {}
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
      }
      if {$layer ne "" && $layer ni $signal_layers} {
        incr signal_high
      }
    }
  }
  check "signal layers" [expr {$signal_high == 0 && "TopMetal2" ni $high_tracks}] \
    "$signal_high signal wire(s) above Metal5, tracks on [expr {[llength $high_tracks] ? [join $high_tracks {, }] : {no top metal}}]"
  check "nothing on $forbidden_layer" [expr {![dict exists $used $forbidden_layer] && $forbidden_layer ni $high_tracks}] \
    "no supply wire, via or track on $forbidden_layer"
}

# Write the result
file mkdir [file dirname $check_report]
set report [open $check_report w]
puts $report [join $results "\n"]
close $report
if {$failures > 0} {
  error "floorplan check: $failures item(s) failed"
}
puts "Floorplan check passed"
