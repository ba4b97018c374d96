# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one group, lower row then upper row, west to east
# Of the 27,548 cells of the kinds below in the placed netlist, XNOR2 and XOR2 make 36%, NAND2
# and NOR2 28%, OAI21 and AOI21 15%, INV 10%, BUF 10% and MUX2 0.6%, beside 5,065 scan flops.
# A group of 168.7 um2, about 1.7% of the cell area over 69 groups, holds a scan flop, three
# ties and eight logic cells: one of each kind, and the two left over to the largest shares, XOR
# and NAND/NOR. OAI21 stands for its kind, being the more common. RESET_B and the XOR inputs are
# tied high and the fifteen other inputs low, at most eight loads a tie.
set spare_rows {
  {
    {tielo_0 sg13g2_tielo {}}
    {flop sg13g2_sdfrbpq_1 {D low SCD low SCE low RESET_B high CLK clock}}
    {tiehi_0 sg13g2_tiehi {}}
    {xnor2 sg13g2_xnor2_1 {A high B high}}
  }
  {
    {xor2 sg13g2_xor2_1 {A high B high}}
    {tielo_1 sg13g2_tielo {}}
    {nand2 sg13g2_nand2_1 {A low B low}}
    {nor2 sg13g2_nor2_1 {A low B low}}
    {o21ai sg13g2_o21ai_1 {A1 low A2 low B1 low}}
    {mux2 sg13g2_mux2_1 {A0 low A1 low S low}}
    {inv sg13g2_inv_1 {A low}}
    {buf sg13g2_buf_1 {A low}}
  }
}
set tie_loads 8

# Measure the group
set group_width 0
set group_area 0.0
set group_cells 0
foreach cells $spare_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $cell 1]"
    }
    incr width [$master getWidth]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr group_cells
  }
  set group_width [expr {max($group_width, $width)}]
}

# Check that the ties can hold their loads
foreach level {low high} master {sg13g2_tielo sg13g2_tiehi} {
  set loads 0
  set ties 0
  foreach cells $spare_rows {
    foreach cell $cells {
      incr ties [expr {[lindex $cell 1] eq $master}]
      foreach {pin pin_level} [lindex $cell 2] {
        incr loads [expr {$pin_level eq $level}]
      }
    }
  }
  if {$loads > $ties * $tie_loads} {
    error "spares: $loads $level inputs on $ties $master cells of at most $tie_loads loads"
  }
}

# Find pairs of abutting rows that can hold a group
# A pair is a row and the row on top of it, over the stretch where both run.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set pairs {}
foreach lower $rows {
  set lower_box [$lower getBBox]
  foreach upper $rows {
    set upper_box [$upper getBBox]
    if {[$upper_box yMin] != [$lower_box yMax]} continue
    set left [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set right [expr {min([$lower_box xMax], [$upper_box xMax])}]
    if {$right - $left >= $group_width} {
      lappend pairs [list $lower $upper $left $right]
    }
  }
}
if {[llength $pairs] == 0} {
  error "spares: no two abutting rows hold a group of [expr {double($group_width) / $dbu}] um"
}

# Note the placed boxes that a group must keep off
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {left bottom right top boxes} {
  foreach box $boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
      return 1
    }
  }
  return 0
}

# Lay a staggered lattice over the core
# At pitch sqrt(3) times the reach, a hexagonal lattice covers the plane to the reach. The
# columns and lattice rows are stretched to end on the core edges, so odd rows start half a
# step in and the outer groups stand on the edges.
set reach 100.0
set pitch [expr {sqrt(3.0) * $reach}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($core_width / $pitch + 0.5))}]
set column_step [expr {$core_width / ($columns - 0.5)}]
set lattice_rows [expr {int(ceil($core_height / (1.5 * $reach))) + 1}]
set row_step [expr {$core_height / ($lattice_rows - 1)}]
set lattice_radius [expr {($column_step * $column_step / 4 + $row_step * $row_step) / (2 * $row_step)}]
puts [format "Spare lattice: pitch %.1f um, %d columns of %.1f um, %d rows of %.1f um, covering radius %.1f um" \
  $pitch $columns $column_step $lattice_rows $row_step $lattice_radius]

# Snap each lattice point to the nearest free place of a group
# A point that lands more than half a lattice row from any place is inside a macro or its
# halo, whose neighbours already cover the rows round it.
set places {}
set dropped 0
for {set lattice_row 0} {$lattice_row < $lattice_rows} {incr lattice_row} {
  set point_y [expr {[$core yMin] + round($lattice_row * $row_step * $dbu)}]
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {[$core xMin] + round(($column + 0.5 * ($lattice_row % 2)) * $column_step * $dbu)}]
    set best {}
    foreach pair $pairs {
      lassign $pair lower upper left right
      set origin [lindex [$lower getOrigin] 0]
      set x [expr {min(max($point_x - $group_width / 2, $left), $right - $group_width)}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
      if {$x + $group_width > $right} continue
      set bottom [[$lower getBBox] yMin]
      set top [[$upper getBBox] yMax]
      if {[overlaps $x $bottom [expr {$x + $group_width}] $top $blocked]} continue
      set distance [expr {hypot($x + $group_width / 2.0 - $point_x, [[$lower getBBox] yMax] - $point_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $lower $upper $x]
      }
    }
    if {$best eq "" || [lindex $best 0] > $row_step * $dbu / 2} {
      incr dropped
      continue
    }
    lassign $best distance lower upper x
    lappend places [list $lower $upper $x]
    lappend blocked [list $x [[$lower getBBox] yMin] [expr {$x + $group_width}] [[$upper getBBox] yMax]]
  }
}

# Create the groups and tie their inputs
# The flop's clock goes to the ungated clock, so that the tree hangs it on a leaf like any
# register.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: port clk drives nothing"
}
set group 0
set centres {}
set held {}
set report [open $::env(REPORT_DIR)/spares.txt w]
puts $report [format "%-6s %9s %9s %6s %9s" group x_um y_um cells area_um2]
foreach place $places {
  lassign $place lower upper left
  incr group
  set loads {}
  set ties {}
  foreach cells $spare_rows row [list $lower $upper] {
    set x $left
    set y [[$row getBBox] yMin]
    foreach cell $cells {
      lassign $cell name master_name pins
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr x [[$inst getMaster] getWidth]
      switch $master_name {
        sg13g2_tielo {dict lappend ties low $inst}
        sg13g2_tiehi {dict lappend ties high $inst}
      }
      foreach {pin level} $pins {
        if {$level eq "clock"} {
          [$inst findITerm $pin] connect $clock_net
        } else {
          dict lappend loads $level [$inst findITerm $pin]
        }
      }
    }
  }
  dict for {level iterms} $loads {
    set index 0
    foreach tie [dict get $ties $level] {
      set net [odb::dbNet_create $block spare_${group}_${level}_$index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $iterms [expr {$index * $tie_loads}] [expr {($index + 1) * $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend held $net
      incr index
    }
  }
  set centre_x [expr {($left + $group_width / 2.0) / $dbu}]
  set centre_y [expr {double([[$lower getBBox] yMax]) / $dbu}]
  lappend centres $centre_x $centre_y
  puts $report [format "%-6d %9.2f %9.2f %6d %9.2f" $group $centre_x $centre_y $group_cells $group_area]
}

# Connect the supplies, then hold the cells and tie nets
# Placement and every repair leave a dont_touch cell alone, but so does global_connect
# (ODB-0383), so the supplies are connected before the cells are held.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# Measure the covering radius over the rows
# Points every 10 um along each row, and its ends, are measured to the nearest group centre.
set radius 0.0
set farthest {}
foreach row $rows {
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
      set farthest [format "(%.1f, %.1f)" $x $y]
    }
    if {$x >= $right} break
  }
}

# Report the groups against the design's cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$group * $group_area}]
set summary [list \
  [format "groups %d of %d lattice points, %d inside macros and halos" $group [expr {$group + $dropped}] $dropped] \
  [format "group %d cells, %.2f um2, %.2f x %.2f um" $group_cells $group_area \
    [expr {double($group_width) / $dbu}] [expr {2.0 * [[[lindex $rows 0] getBBox] dy] / $dbu}]] \
  [format "covering radius %.1f um over the rows, farthest point %s" $radius $farthest] \
  [format "spare area %.0f um2, %.2f%% of %.0f um2 of design cells before repair" $spare_area \
    [expr {100 * $spare_area / $cell_area}] $cell_area]]
puts $report ""
puts $report [join $summary "\n"]
close $report
puts "Spare cells: [join $summary {; }]"
