# Parasitics view

set design $::env(DESIGN)
set views $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
set stage [lindex [split $::env(VIEW_SOURCE) _] 0]

read_db $source
file mkdir $views

if {$stage < 5} {
  # Estimate the wires of a database that is not routed yet
  puts "Estimating the parasitics of $source, which is not routed"
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $views/$view_name.spef
} else {
  # Restore the kit's cut resistances
  # The flow's setRC.tcl writes its own via estimates into the database, and extraction takes
  # the via resistance from there, so the values of the technology LEF are put back first.
  set tech_lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer ""
  while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      puts "[$layer getName]: [$layer getResistance] -> $ohms ohm"
      $layer setResistance $ohms
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    }
  }
  close $tech_lef

  # Extract with the platform's rules
  puts "Extracting the parasitics of $source"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $views/$view_name.spef
}
