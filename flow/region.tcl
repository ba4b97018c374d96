# Placement regions

# Give a region the new cells that drive only its members
# Buffers and clock cells that repair and the clock tree insert join no group, and the
# detailed placer would move one placed inside a region out of it, away from its loads. A
# cell joins when every load on its outputs is a member of one region, so the clock tree
# joins from the leaves up and a chain of buffers joins from its end. A cell that drives
# only a port joins the region of the cell that drives it, and a cell that was placed inside
# a region, such as a trunk buffer of the clock tree, joins that region.
proc join_regions {} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] == 0} {
    return 0
  }
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
      set group ""

      # Keep a cell that was placed inside a region there
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box left bottom right top box_group
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          set group $box_group
        }
      }
      if {$group ne ""} {
        $group addInst $inst
        incr joined
        set changed 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
          set load_group [[$load getInst] getGroup]
          if {$group eq ""} {
            set group $load_group
          }
          if {$load_group ne $group || $group eq "NULL"} {
            set group NULL
            break
          }
        }
        if {$group eq "NULL"} break
      }

      # Judge a port buffer by the cell that drives it
      if {$group eq ""} {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_group [[$driver getInst] getGroup]
            if {$group eq ""} {
              set group $driver_group
            }
            if {$driver_group ne $group} {
              set group NULL
            }
          }
        }
      }
      if {$group ne "" && $group ne "NULL"} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

# Create an exclusive region with its group of cells
proc make_region {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${name}_group]
  # Add each member once, in the order given
  # Sorting the handles would order them by address, which changes from one run to the next.
  set added {}
  foreach inst $members {
    if {[dict exists $added [$inst getName]]} continue
    dict set added [$inst getName] 1
    $group addInst $inst
  }
  return $group
}

# Sum the area of cells in um2
proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
