# Routing

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set threads $::env(NUM_THREADS)

read_db $build/4_cts.odb
source flow/libraries.tcl
source flow/region.tcl
set ::clock_tree_built 1
source flow/timing.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/layer_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dl* sg13g2_sdf* sg13g2_df*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Protect the memory pins against antenna charge
# OpenROAD's abstract of a memory has no antenna values, so a diode is placed beside each
# memory input and beside each gate that a memory output drives.
# With TIE_DIODES=0 a memory input on a tie net gets none, because the tie's own output
# diffusion on the same short net discharges it.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
set tie_diodes [expr {![info exists ::env(TIE_DIODES)] || $::env(TIE_DIODES) ne "0"}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {!$tie_diodes && [$iterm isInputSignal] && [lsearch -glob [lmap other [$net getITerms] {
        [[$other getInst] getMaster] getName}] sg13g2_tie*] >= 0} continue
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        set load
      }]
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "antenna_[incr diodes]"]
      [$diode findITerm A] connect $net
      lassign [$target getAvgXY] found x y
      if {!$found} {
        lassign [[$target getInst] getLocation] x y
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
  }
}
puts "Placed $diodes antenna diodes at memory pins"
global_connect
join_regions
detailed_placement
check_placement -verbose

# Route globally
# Metal2 and Metal3 keep spare tracks for pin access, which shortens detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -guide_file $build/5_route.guide -congestion_iterations 30 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair slew, capacitance and hold on global-route parasitics
# The routed wires cost the SRAM input paths up to 0.15 ns of hold against the placement
# estimate. The layer values of flow/layer_rc.tcl are fitted to the sign-off extraction,
# and on nets of 100 fF or more the estimate then reaches at least 0.73 of the extracted
# capacitance for nine nets in ten (runs/rc_correlation.txt). Slew and capacitance are
# repaired with 30% margins for that spread, and again after hold repair, whose buffers
# drive some of those nets. Setup is repaired here too, because the routed wires took the
# worst ring and Chien-Forney stages about 0.25 ns past their 87% aim.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
set setup_margin 0.05
if {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin 0.12
repair_design -slew_margin 30 -cap_margin 30
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Report timing with global-route parasitics
estimate_parasitics -global_routing
set timing $reports/5_1_grt_timing.txt
set summary [open $timing w]
puts $summary "worst setup slack, slow corner: [format %.3f [sta::worst_slack -corner slow -max]] ns"
puts $summary "worst hold slack, fast corner: [format %.3f [sta::worst_slack -corner fast -min]] ns"
puts $summary "worst hold slack, slow corner: [format %.3f [sta::worst_slack -corner slow -min]] ns"
close $summary
tee -quiet -append -file $timing [list report_tns -digits 3]
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $timing
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $timing
puts [exec head -4 $timing]
write_db $build/5_1_grt.odb

# Repair antennas, then fill the rows
# Fill goes in before detailed routing, without decap cells, which break M1.b.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail
set_thread_count $threads
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_route_maze.log -verbose 1

# Repair the antennas that detailed routing left, in this session
# A later session cannot route this database again, see flow/eco.tcl.
set round 0
while {[check_antennas -report_file $reports/5_route_antenna.rpt] > 0 && $round < 3} {
  incr round
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
}
puts "Antenna repair rounds after detailed routing: $round"

write_db $build/5_route.odb
