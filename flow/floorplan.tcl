# Floorplan

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the kit, the netlist and the constraints
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source flow/libraries.tcl
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Replace every flop by its scan twin
# The flop keeps its name and nets, SCE goes to scan_en and SCD stays open until the
# chains are stitched after global placement. The core is sized with the scan flops.
set db [ord::get_db]
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "floorplan: no scan_en net"
}
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr replaced
}
puts "Replaced $replaced flops by scan flops"
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "floorplan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# Remove the ties that hold scan_out low in the RTL
# Each port is left undriven until the last flop of its chain is stitched to it.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|tielo|tiehi)} [[$driver getMaster] getName]]} {
      error "floorplan: [$bterm getName] is driven by something other than a tie"
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {[llength [$net getITerms]] > 1} {
      error "floorplan: the tie of [$bterm getName] drives other loads"
    }
    odb::dbInst_destroy $driver
    if {$net ne [$bterm getNet]} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
}

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set tie_area 0.0
set tie_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
    set tie_area [expr {$tie_area + $area}]
    set output [$inst findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    dict incr tie_pins [$master getName] [expr {[llength [[$output getNet] getITerms]] - 1}]
  }
}

# Count the ties at the sharing of placement
# With TIE_LOADS set, placement gives each tie up to that many constant pins, so the core is
# sized with one tie for every TIE_LOADS pins of a level in place of one tie a pin.
set synthesized_area $cell_area
if {[info exists ::env(TIE_LOADS)] && $::env(TIE_LOADS) ne ""} {
  set shared_ties 0
  dict for {master pins} $tie_pins {
    incr shared_ties [expr {($pins + $::env(TIE_LOADS) - 1) / $::env(TIE_LOADS)}]
  }
  set tie_master [$db findMaster sg13g2_tielo]
  set shared_area [expr {$shared_ties * double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area - $tie_area + $shared_area}]
}

# Size the core
# The core area is (cell area + macro area) / 0.54, its width sqrt(1.6 * core area) and its
# height the area over the width, both rounded up to whole sites and rows. A first
# estimate of 500,000 um2 of cells and 248,000 um2 of macros gives 1,490 x 930 um.
set utilization 0.54
if {[info exists ::env(FLOORPLAN_UTILIZATION)] && $::env(FLOORPLAN_UTILIZATION) ne ""} {
  set utilization $::env(FLOORPLAN_UTILIZATION)
}
set aspect 1.6
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Keep the outline of the RTL freeze
# Clones added after the freeze moved the synthesized area by a few tenths of a percent,
# and the outline must not follow them. The sizing above is still reported against it.
# FLOORPLAN_CORE gives another frozen outline, and FLOORPLAN_CORE=sized keeps the one above.
set sized_width $core_width
set sized_height $core_height
set core_width 1629.12
set core_height 1020.60
if {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) eq "sized"} {
  set core_width $sized_width
  set core_height $sized_height
} elseif {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) ne ""} {
  lassign $::env(FLOORPLAN_CORE) core_width core_height
}

# Leave a margin for pin access around the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Set routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Find each memory by its wrapper instance
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [lindex [split [$inst getName] .] 0] $inst
  }
}
foreach name {u_list_ram u_poly_ram u_frame_ram0 u_frame_ram1 u_corr_ram} {
  if {![dict exists $memories $name]} {
    error "floorplan: no macro inside $name"
  }
}
if {[dict size $memories] != 5} {
  error "floorplan: expected 5 macros, found [dict keys $memories]"
}

# Find the edge that holds a macro master's signal pins
proc pin_edge {master} {
  set bottom 0
  set top 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr bottom
    } elseif {[$box yMax] == [$master getHeight]} {
      incr top
    }
  }
  if {$bottom > 0 && $top == 0} {
    return bottom
  } elseif {$top > 0 && $bottom == 0} {
    return top
  }
  error "floorplan: [$master getName] has signal pins on both or neither horizontal edge"
}

# Turn a macro so that its pins face the core and place it
proc place_memory {inst x y facing} {
  set edge [pin_edge [$inst getMaster]]
  set orientation [expr {($edge eq "bottom") == ($facing eq "south") ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place the north row: list store in the corner, polynomial store centred, pins facing south
# A centred macro moves away from the corner macro to keep a 40 um channel on a narrow core.
set channel 40.0
set core_middle [expr {($core_left + $core_right) / 2}]
set list_ram [dict get $memories u_list_ram]
set poly_ram [dict get $memories u_poly_ram]
set poly_left [expr {max($core_middle - [macro_width $poly_ram] / 2, $core_left + [macro_width $list_ram] + $channel)}]
set poly_left [expr {ceil($poly_left / $site_width) * $site_width}]
place_memory $list_ram $core_left [expr {$core_top - [macro_height $list_ram]}] south
place_memory $poly_ram $poly_left [expr {$core_top - [macro_height $poly_ram]}] south

# Place the south row: frame banks centred 40 um apart, correction list in the corner, pins facing north
set frame_ram0 [dict get $memories u_frame_ram0]
set frame_ram1 [dict get $memories u_frame_ram1]
set corr_ram [dict get $memories u_corr_ram]
set corr_left [expr {$core_right - [macro_width $corr_ram]}]
set frame0_left [expr {min($core_middle - $channel / 2 - [macro_width $frame_ram0],
  $corr_left - 2 * $channel - [macro_width $frame_ram0] - [macro_width $frame_ram1])}]
set frame0_left [expr {floor($frame0_left / $site_width) * $site_width}]
set frame1_left [expr {$frame0_left + [macro_width $frame_ram0] + $channel}]
place_memory $frame_ram0 $frame0_left $core_bottom north
place_memory $frame_ram1 $frame1_left $core_bottom north
place_memory $corr_ram $corr_left $core_bottom north

# Check the channels between neighbours
proc gap {west east} {
  return [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach {west east} [list $list_ram $poly_ram $frame_ram0 $frame_ram1 $frame_ram1 $corr_ram] {
  if {[gap $west $east] < $channel - 0.01} {
    error "floorplan: [$west getName] and [$east getName] are [gap $west $east] um apart, under $channel um"
  }
}

# Keep cells off the macro edges
# The side halo of 20 um closes the 40 um channel between the frame banks to cells, and
# the 10 um on the pin edge leaves room for the pin escapes.
set halo_side 20.0
set halo_pins 10.0
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pins

# Place pins
# The demodulator side is on the west with the clock at its middle, the deframer side on
# the east and the scan ports on the south, west of the frame banks.
set die_middle_y [expr {($core_bottom + $core_top) / 2}]
set west_top [expr {double([[$list_ram getBBox] yMin]) / $dbu - $halo_pins}]
set east_bottom [expr {double([[$corr_ram getBBox] yMax]) / $dbu + $halo_pins}]
set south_right [expr {double([[$frame_ram0 getBBox] xMin]) / $dbu - $halo_side}]
if {![info exists ::env(PIN_ORDER_LEF)] || $::env(PIN_ORDER_LEF) eq ""} {
  place_pin -pin_name clk -layer Metal3 -location [list 0 $die_middle_y] -pin_size {0.72 0.2} -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports {rst_n s_axis_*}] -region left:$core_bottom-$west_top
  set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:$east_bottom-$core_top
  set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:$core_left-$south_right
  place_pins -hor_layers Metal3 -ver_layers Metal2
} else {
  # Keep the order and pitch of an earlier abstract on the west and east edges
  # The pins keep their distance from the clock pin, which sits at the middle of the west edge
  # to the nearest Metal3 track.
  source flow/pins.tcl
  set abstract [abstract_pins $::env(PIN_ORDER_LEF)]
  lassign [abstract_size $abstract] abstract_width abstract_height
  set clock_pin [dict get $abstract clk]
  set shift [expr {round(($die_middle_y - ([lindex $clock_pin 2] + [lindex $clock_pin 4]) / 2) / 0.42) * 0.42}]
  set die_right [expr {$core_right + $margin_x}]
  set south_names {}
  dict for {name pin} $abstract {
    lassign $pin layer x1 y1 x2 y2
    switch [abstract_edge $pin $abstract_width $abstract_height] {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 [expr {($y1 + $y2) / 2 + $shift}]] \
          -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $die_right [expr {($y1 + $y2) / 2 + $shift}]] \
          -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
      }
      south {
        lappend south_names [list $name [expr {($x1 + $x2) / 2}]]
      }
      default {
        error "floorplan: pin $name of $::env(PIN_ORDER_LEF) is on the north edge"
      }
    }
  }

  # Spread the scan pins along the south edge in their earlier order
  # Chain k starts in the k-th of 16 strips and ends in strip k + 8, so its scan_in pin is
  # aimed at the first strip and its scan_out pin at the second. Placement moves them onto
  # the ends of the stitched chains.
  set south_names [lmap entry [lsort -real -index 1 $south_names] {lindex $entry 0}]
  set strip [expr {$core_width / 16}]
  set targets {}
  foreach name $south_names {
    if {[regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
      lappend targets [expr {$core_left + ($chain + 0.5) * $strip}]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
      lappend targets [expr {$core_left + ($chain + 8.5) * $strip}]
    } else {
      lappend targets [expr {[llength $targets] ? [lindex $targets end] : $core_left}]
    }
  }
  set south_stretches [south_free_stretches $core_left $core_right 5.0]
  place_south_pins $south_names $targets $south_stretches 0.96
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "floorplan: pin [$bterm getName] is not in $::env(PIN_ORDER_LEF)"
    }
  }
}

# Report the derivation
set report [open $reports/2_floorplan.txt w]
if {$synthesized_area == $cell_area} {
  puts $report "cell area (synthesized)  [format %.0f $cell_area] um2"
} else {
  puts $report "cell area (synthesized)  [format %.0f $synthesized_area] um2"
  puts $report "tie cells, synthesized   [format %.0f $tie_area] um2, [dict get $tie_pins sg13g2_tielo] low and [dict get $tie_pins sg13g2_tiehi] high pins"
  puts $report "tie cells, shared        [format %.0f $shared_area] um2, $shared_ties ties of up to $::env(TIE_LOADS) pins"
  puts $report "cell area, ties shared   [format %.0f $cell_area] um2"
}
puts $report "macro area               [format %.0f $macro_area] um2"
puts $report "target utilization       $utilization"
puts $report "core area needed         [format %.0f $core_area] um2"
puts $report "core at this area        [format %.2f $sized_width] x [format %.2f $sized_height] um"
puts $report "core, frozen outline     [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "die                      [format %.2f [expr {$core_right + $margin_x}]] x [format %.2f [expr {$core_top + $margin_y}]] um"
puts $report "utilization at this size [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
foreach name {u_list_ram u_poly_ram u_frame_ram0 u_frame_ram1 u_corr_ram} {
  set inst [dict get $memories $name]
  set box [$inst getBBox]
  puts $report [format "%-12s %-34s %-3s %8.2f %8.2f %8.2f %8.2f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
puts [exec cat $reports/2_floorplan.txt]

write_db $build/2_1_floorplan.odb
