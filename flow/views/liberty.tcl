# Timing view of one mode and corner

set design $::env(DESIGN)
set views $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Load this corner alone
# With both corners in one session, the fast view gets the slow corner's clock-to-output.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_corner.lib
}
read_db $source
read_spef $views/${view_name}_$corner.spef
report_parasitic_annotation

# Read the constraints of this mode as the routed macro was timed, less the port driving cell
# write_timing_model counts the driving cell of the clock port into every arc, and the chip
# brings its own clock driver.
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set sdc_file [open $sdc]
set constraints [read $sdc_file]
close $sdc_file
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints] != 1} {
  error "expected exactly one set_driving_cell line in $sdc"
}
set model_sdc [file tempfile model_sdc_path .sdc]
puts $model_sdc $constraints
close $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc_path
file delete $model_sdc_path

# Report the slack of this mode and corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
# Each library has its own name, while the cell keeps the macro's name to match the abstract
# and the chip netlist.
puts "Writing the $mode timing view of $source at the $corner corner"
write_timing_model -library_name ${view_name}_${mode}_$corner -cell_name $design $views/${view_name}_${mode}_$corner.lib
