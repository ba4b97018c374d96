# Trial-count change flag ECO, timing of the new cells

set reports $::env(REPORT_DIR)
set label $::env(ECO_REPORT_LABEL)

read_db $::env(ECO_REPORT_ODB)
source flow/eco_names.tcl
if {$renamed > 0} {
  error "ECO report: $renamed nets renamed here but not in $::env(ECO_REPORT_ODB)"
}
set spef $::env(ECO_REPORT_SPEF)
source flow/eco_timing.tcl

# Find the used spares from the ECO's list
set used {}
if {[file exists $::env(ECO_USED_SPARES)]} {
  foreach line [lrange [split [string trim [exec cat $::env(ECO_USED_SPARES)]] "\n"] 1 end] {
    lappend used [lindex $line 0]
  }
}
set new_cells [get_cells -quiet $used]
if {$label eq "after" && [llength $new_cells] != [llength $used]} {
  error "ECO report: [llength $used] used spares listed, [llength $new_cells] found"
}
set status_end [get_pins {m_axis_tdata[5]_reg/D}]
puts "ECO report ($label): [llength $new_cells] used spare cells"

# Judge the whole design, the new cells and the status output
set file $reports/7_eco_timing_$label.txt
set summary [open $file w]
dict for {name value} [figures] {
  puts $summary [format "%-30s %s" $name [expr {[string is integer $value] ? $value : [format %.3f $value]}]]
}
foreach {corner delay} {slow max fast max slow min fast min} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -to $status_end]
  puts $summary [format "%-30s %.3f" "status_end_${delay}_$corner" [sta::time_sta_ui [[lindex $paths 0] slack]]]
  if {[llength $new_cells] > 0} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -through [get_pins -of_objects $new_cells -filter "direction == output"]]
    if {[llength $paths] == 0} {
      error "ECO report: no $delay path through the new cells, $corner corner"
    }
    puts $summary [format "%-30s %.3f" "new_cells_${delay}_$corner" [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $summary

proc report {title args} {
  upvar file file
  set out [open $file a]
  puts $out "\n$title"
  close $out
  tee -quiet -append -file $file [list report_checks {*}$args -format full_clock_expanded -digits 3 -fields {cap slew fanout}]
}
report "worst setup into m_axis_tdata\[5\], slow corner" -corner slow -path_delay max -to $status_end
report "worst hold into m_axis_tdata\[5\], fast corner" -corner fast -path_delay min -to $status_end
if {[llength $new_cells] > 0} {
  set outputs [get_pins -of_objects $new_cells -filter "direction == output"]
  report "worst setup through the new cells, slow corner" -corner slow -path_delay max -through $outputs
  report "worst hold through the new cells, fast corner" -corner fast -path_delay min -through $outputs
  report "worst setup from the new flops, slow corner" -corner slow -path_delay max -from [get_pins -of_objects $new_cells -filter "name == CLK"]
}
puts [exec head -24 $file]
