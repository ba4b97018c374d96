# Constraints view of one mode

set design $::env(DESIGN)
set views $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

read_db $source
source flow/libraries.tcl
read_spef -corner slow $views/${view_name}_slow.spef
read_spef -corner fast $views/${view_name}_fast.spef

# Read the constraints as the routed macro was timed
# Once the tree is built, the port delays refer to the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc

puts "Writing the $mode constraints of $source"
write_sdc -no_timestamp -digits 4 $views/${view_name}_$mode.sdc
