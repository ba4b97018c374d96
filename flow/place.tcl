# Placement

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/2_2_pdn.odb
source flow/libraries.tcl
source flow/timing.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Hold the output registers beside their pins
# The deframer samples these registers flop to flop. Left to the placer, they sat in the
# middle of the core and drove 900 um of wire to the east edge, over the capacitance limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]]} continue
  set drivers [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  if {[llength $drivers] != 1 || ![string match sg13g2_*df* [[[lindex $drivers 0] getMaster] getName]]} {
    error "place: [$bterm getName] is not driven by one register"
  }
  set register [lindex $drivers 0]
  set pin_box [$bterm getBBox]
  set width [[$register getMaster] getWidth]
  $register setLocation [expr {[$core xMax] - $width - 10 * $dbu}] [$pin_box yMin]
  $register setPlacementStatus FIRM
  lappend port_registers $register
}
puts "Output registers held at their pins: [llength $port_registers]"

# Place the spare cells
source flow/spares.tcl

# Place globally with the pins fixed by the floorplan
set density 0.65
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

# Stitch the scan chains by placement, then buffer the functional ports
source flow/scan.tcl
estimate_parasitics -placement
buffer_ports -outputs
buffer_ports -inputs

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
set summary [open $timing w]
puts $summary "worst setup slack, slow corner: [format %.3f [sta::worst_slack -corner slow -max]] ns"
puts $summary "worst setup slack, fast corner: [format %.3f [sta::worst_slack -corner fast -max]] ns"
puts $summary "worst hold slack, fast corner (ideal clocks): [format %.3f [sta::worst_slack -corner fast -min]] ns"
close $summary
tee -quiet -append -file $timing [list report_tns -digits 3]
tee -quiet -append -file $timing [list report_design_area]
tee -quiet -append -file $timing [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $timing
report_checks -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $timing
puts [exec head -5 $timing]

# Check the scan chains
source flow/check_chains.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
