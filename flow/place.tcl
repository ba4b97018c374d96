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

# Keep the output unit beside its registers
# With OUTPUT_REGION set to a density, the unit's cells, its port registers and the spare
# groups already placed there share a region at the east edge, centred on the output pins.
# The region holds the cells at that density and is 1.5 times as tall as it is wide.
source flow/region.tcl
proc inside_box {box} {
  lassign $box left bottom right top
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < $left || [$inst_box xMax] > $right || [$inst_box yMin] < $bottom || [$inst_box yMax] > $top} continue
    set inst
  }]
}
if {[info exists ::env(OUTPUT_REGION)] && $::env(OUTPUT_REGION) ne ""} {
  set members [concat $port_registers [lmap inst [$block getInsts] {
    if {![string match u_output.* [$inst getName]]} continue
    set inst
  }]]
  set port_ys [lmap register $port_registers {lindex [$register getLocation] 1}]
  set region_area [expr {[cell_area $members] / $::env(OUTPUT_REGION)}]
  set region_height [expr {ceil(sqrt(1.5 * $region_area) / 3.78) * 3.78}]
  set region_width [expr {ceil($region_area / $region_height / 0.48) * 0.48}]
  set region_middle [expr {double([tcl::mathfunc::min {*}$port_ys] + [tcl::mathfunc::max {*}$port_ys]) / 2 / $dbu}]
  set region_box [list [expr {[$core xMax] - round($region_width * $dbu)}] \
    [expr {round(($region_middle - $region_height / 2) * $dbu)}] [$core xMax] \
    [expr {round(($region_middle + $region_height / 2) * $dbu)}]]
  set group [make_region output $region_box [concat $members [inside_box $region_box]]]
  puts [format "Output region: %.2f x %.2f um at (%.2f, %.2f), %d cells of %.0f um2" $region_width $region_height \
    [expr {double([lindex $region_box 0]) / $dbu}] [expr {double([lindex $region_box 1]) / $dbu}] \
    [llength [$group getInsts]] [cell_area [$group getInsts]]]
}

# Keep the input unit beside its pins
# With INPUT_REGION set to a density, the input unit's cells and s_axis_tready_reg share a region
# at the west edge, centred on the input pins, so that the ring's region cannot push them east.
if {[info exists ::env(INPUT_REGION)] && $::env(INPUT_REGION) ne ""} {
  set members [lmap inst [$block getInsts] {
    if {![string match u_input.* [$inst getName]] && [$inst getName] ne "s_axis_tready_reg"} continue
    set inst
  }]
  set pin_ys [lmap bterm [$block getBTerms] {
    if {![string match s_axis_* [$bterm getName]] && [$bterm getName] ne "rst_n"} continue
    [$bterm getBBox] yMin
  }]
  set region_area [expr {[cell_area $members] / $::env(INPUT_REGION)}]
  set region_height [expr {ceil(sqrt(1.5 * $region_area) / 3.78) * 3.78}]
  set region_width [expr {ceil($region_area / $region_height / 0.48) * 0.48}]
  set region_middle [expr {double([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2 / $dbu}]
  set region_box [list [$core xMin] [expr {round(($region_middle - $region_height / 2) * $dbu)}] \
    [expr {[$core xMin] + round($region_width * $dbu)}] [expr {round(($region_middle + $region_height / 2) * $dbu)}]]
  set group [make_region input $region_box [concat $members [inside_box $region_box]]]
  puts [format "Input region: %.2f x %.2f um at (%.2f, %.2f), %d cells of %.0f um2" $region_width $region_height \
    [expr {double([lindex $region_box 0]) / $dbu}] [expr {double([lindex $region_box 1]) / $dbu}] \
    [llength [$group getInsts]] [cell_area [$group getInsts]]]
}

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
puts "Cells joined to placement regions: [join_regions]"
detailed_placement
optimize_mirroring

# Share the tie cells on the legal placement
# With TIE_LOADS set, each tie serves up to TIE_LOADS constant pins within TIE_REACH um, and the
# new ties are legalized in the gaps that the removed ones leave.
if {[info exists ::env(TIE_LOADS)] && $::env(TIE_LOADS) ne ""} {
  set tie_loads $::env(TIE_LOADS)
  set tie_reach $::env(TIE_REACH)
  source flow/ties.tcl
  detailed_placement
}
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
