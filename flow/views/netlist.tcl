# Netlist view

set design $::env(DESIGN)
set views $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

puts "Writing the netlist of $source"
read_db $source

# Leave out fill and decap cells, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Leaving out [llength $physical] physical-only masters: $physical"

file mkdir $views
write_verilog -remove_cells $physical $views/$view_name.v
