# Trial-count change flag ECO, final database

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/7_1_eco.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Check the chains, the rows and the antennas again
source flow/check_chains.tcl
check_placement -verbose
set antennas [check_antennas -report_file $reports/7_final_antenna.rpt]
if {$antennas > 0} {
  error "ECO final: $antennas antenna nets"
}

write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/7_final.v
