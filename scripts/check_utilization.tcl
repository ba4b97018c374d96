# Core utilization after placement

set check_name check_utilization
source [file join [file dirname [info script]] check_common.tcl]

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
set target 54.0
set lowest 50.0
set highest 60.0
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  lassign $::env(CHECK_UTILIZATION) target lowest highest
}

note "Utilization of $database"
note "Area of standard cells and macros (filler and decap cells left out) over the core area. The core is sized"
note "for $target% at RTL freeze, and the placed design must stay within $lowest% to $highest% before the clock tree."
require $database
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  stop "the database has no core area"
}

# Add cells of a fifth of the core area
if {$self_test} {
  set master [[ord::get_db] findMaster sg13g2_dfrbp_2]
  set count [expr {int(0.2 * $core_area / ([$master getWidth] * [$master getHeight] / double($dbu) / $dbu))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master self_test_cell_$index
  }
  note "Self-test: $count extra [$master getName] cells"
}

# Sum the areas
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
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
note ""
note [format "core %.0f um2, %d cells %.0f um2, macros %.0f um2" $core_area $cells $cell_area $macro_area]
result [expr {$utilization >= $lowest && $utilization <= $highest}] [format "utilization %.1f%% (bar %.0f%% to %.0f%%)" \
  $utilization $lowest $highest]
finish
