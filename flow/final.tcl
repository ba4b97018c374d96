# Final database

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/5_2_eco.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Check the chains and the routing once more
source flow/check_chains.tcl
check_placement -verbose
check_antennas -report_file $reports/6_final_antenna.rpt

# Report the area
set area [open $reports/6_final_area.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string match sg13g2_fill* [$master getName]] ? "fill" :
    [string match sg13g2_antenna* [$master getName]] ? "antenna" : [string match spare_* [$inst getName]] ? "spare" : "cell"}]
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict for {kind count} $counts {
  puts $area [format "%-8s %7d %12.0f um2" $kind $count [dict get $areas $kind]]
}
set used [tcl::mathop::+ {*}[dict values [dict remove $areas fill]]]
puts $area [format "utilization %.1f %% (cells, spare cells, antenna diodes and macros over the core)" \
  [expr {100 * $used / $core_area}]]
close $area
puts [exec cat $reports/6_final_area.txt]

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v
