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

# Give scan_en one buffer at its pin
# Left to repair, the pin drove two fanout buffers 170 um into the core, the router then put
# three antenna diodes on that wire, and the abstract's antenna areas of scan_en changed.
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMax]) / $dbu + 2.0}]
insert_buffer -buffer_cell sg13g2_buf_1 -net scan_en -location [list $pin_x $pin_y] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Connect its supplies, then hold it
# global_connect skips a dont_touch cell (ODB-0383).
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_en_port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Move the output registers' own loads behind a buffer beside each register
# The port wire of a held register then carries only the output buffer, so its clock to
# output does not depend on where its internal loads were placed (m_axis_tvalid also feeds
# the output unit's clock gate enable, 600 um away).
set buffered 0
foreach register $port_registers {
  set net [[$register findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set drives_port 0
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
        set drives_port 1
      }
    }
    if {!$drives_port} {
      lappend loads [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} continue
  lassign [$register getLocation] x y
  set name "[$register getName]_internal"
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  incr buffered
}
puts "Output registers with internal loads buffered: $buffered"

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
