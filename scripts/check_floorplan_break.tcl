# Broken copies of a placed database

set database $::env(CHECK_ODB)
set folder $::env(SELF_TEST_DIR)
if {![file readable $database]} {
  error "check_floorplan_break: $database is missing"
}
file mkdir $folder
read_db $database
set block [ord::get_db_block]

# Pick the middle spare group and a design flop's output net
set groups [lsort -unique -integer [lmap inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  set group
}]]
if {[llength $groups] == 0} {
  error "check_floorplan_break: no spare cell in $database"
}
set group [lindex $groups [expr {[llength $groups] / 2}]]
set design_net NULL
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set design_net [[$inst findITerm Q] getNet]
    break
  }
}
set victim [$block findInst spare_${group}_nand2]
if {$victim eq "NULL" || $design_net eq "NULL"} {
  error "check_floorplan_break: no spare_${group}_nand2 or no design flop output"
}

# Put one spare input on the design net
set iterm [$victim findITerm A]
set tie_net [$iterm getNet]
$victim setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $design_net
$victim setDoNotTouch 1
$tie_net setDoNotTouch 1
write_db $folder/floorplan_live_input.odb
puts "Wrote $folder/floorplan_live_input.odb: [$victim getName]/A moved from [$tie_net getName] to [$design_net getName]"

# Put it back and remove the whole group instead
$victim setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $tie_net
set tie_nets [lmap net [$block getNets] {
  if {![string match spare_${group}_* [$net getName]]} continue
  $net setDoNotTouch 0
  set net
}]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
write_db $folder/floorplan_group_removed.odb
puts "Wrote $folder/floorplan_group_removed.odb: group $group and its $removed cells removed"
