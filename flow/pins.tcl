# Pin placement of the derivative

# Read the signal pins of an abstract as name, layer and rectangle in um
proc abstract_pins {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {- name body} [regexp -all -inline {\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\n)} $text] {
    if {![regexp {USE SIGNAL ;} $body]} continue
    if {![regexp {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
      error "pins: no port rectangle for $name in $lef"
    }
    dict set pins $name [list $layer $x1 $y1 $x2 $y2]
  }
  if {[dict size $pins] == 0} {
    error "pins: no pin in $lef"
  }
  return $pins
}

# Give the width and height of an abstract from its pins, which stand on all four edges
proc abstract_size {pins} {
  set width 0.0
  set height 0.0
  dict for {name pin} $pins {
    set width [expr {max($width, [lindex $pin 3])}]
    set height [expr {max($height, [lindex $pin 4])}]
  }
  return [list $width $height]
}

# Give the edge of a pin of the abstract, from its rectangle and the abstract's size
proc abstract_edge {rectangle width height} {
  lassign $rectangle - x1 y1 x2 y2
  if {$x1 <= 0.001} {
    return west
  } elseif {$x2 >= $width - 0.001} {
    return east
  } elseif {$y1 <= 0.001} {
    return south
  }
  return north
}

# Free stretches of the south edge, outside the memories that stand on the core's bottom
# A pin under a memory could leave only along the margin below it, so the stretches end
# clearance um beside each memory.
proc south_free_stretches {core_left core_right clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs(double([$box yMin]) / $dbu - $core_bottom) > 0.01} continue
    lappend blocked [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
  }
  set stretches {}
  set start $core_left
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span west east
    if {$west > $start} {
      lappend stretches [list $start $west]
    }
    set start [expr {max($start, $east)}]
  }
  if {$start < $core_right} {
    lappend stretches [list $start $core_right]
  }
  return $stretches
}

# Place pins in their given order along the south edge, each near its target x
# The free stretches are cut into slots at the pin pitch, and the pins take the slots, in
# order, that give the least sum of distances from their targets.
proc place_south_pins {names targets stretches pitch} {
  set site 0.48
  set slots {}
  foreach stretch $stretches {
    lassign $stretch west east
    for {set x [expr {ceil($west / $site) * $site}]} {$x <= $east} {set x [expr {$x + $pitch}]} {
      lappend slots $x
    }
  }
  set slot_count [llength $slots]
  if {$slot_count < [llength $names]} {
    error "pins: [llength $names] pins for $slot_count free places on the south edge"
  }

  # Find the cheapest ordered assignment, one pin at a time
  set previous {}
  set choices {}
  foreach target $targets {
    set best_cost 1e18
    set best_slot -1
    set costs {}
    set picks {}
    for {set slot 0} {$slot < $slot_count} {incr slot} {
      if {$previous eq ""} {
        set cost [expr {abs([lindex $slots $slot] - $target)}]
        set pick -1
      } elseif {$best_slot < 0} {
        set cost 1e18
        set pick -1
      } else {
        set cost [expr {$best_cost + abs([lindex $slots $slot] - $target)}]
        set pick $best_slot
      }
      lappend costs $cost
      lappend picks $pick
      if {$previous ne "" && [lindex $previous $slot] < $best_cost} {
        set best_cost [lindex $previous $slot]
        set best_slot $slot
      }
    }
    set previous $costs
    lappend choices $picks
  }
  set slot 0
  for {set index 1} {$index < $slot_count} {incr index} {
    if {[lindex $previous $index] < [lindex $previous $slot]} {
      set slot $index
    }
  }
  if {[lindex $previous $slot] >= 1e18} {
    error "pins: no ordered place on the south edge for [llength $names] pins"
  }
  set positions {}
  for {set pin [expr {[llength $names] - 1}]} {$pin >= 0} {incr pin -1} {
    set positions [linsert $positions 0 [lindex $slots $slot]]
    set slot [lindex $choices $pin $slot]
  }
  foreach name $names x $positions {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.72} -force_to_die_boundary
  }
  return $positions
}
