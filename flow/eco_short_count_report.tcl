# Short-packet count ECO, timing of the changed paths

set reports $::env(REPORT_DIR)
set label $::env(ECO_REPORT_LABEL)

read_db $::env(ECO_REPORT_ODB)
source flow/eco_names.tcl
if {$renamed > 0} {
  error "ECO report: $renamed nets renamed here but not in $::env(ECO_REPORT_ODB)"
}
set spef $::env(ECO_REPORT_SPEF)
source flow/eco_timing.tcl

# Find the ends of the changed paths by their RTL names
set count_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  set pins [get_pins -of_objects [get_nets "u_input.answer_new\[$bit\]"] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "ECO report: no single driver of u_input.answer_new\[$bit\]"
  }
  lappend count_pins [get_pins [get_full_name [get_cells -of_objects $pins]]/D]
}
set beat_pins {}
foreach name {u_input.port_valid u_input.port_dest u_input.port_config_first} {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "ECO report: no single driver of $name"
  }
  lappend beat_pins [get_pins [get_full_name [get_cells -of_objects $pins]]/CLK]
}
set new_cells [get_cells -quiet eco_short_count_*]
puts "ECO report ($label): [llength $count_pins] count D pins, [llength $beat_pins] beat flops, [llength $new_cells] new cells"

# Judge the whole design and the changed paths
set file $reports/7_eco_timing_$label.txt
set summary [open $file w]
dict for {name value} [figures] {
  puts $summary [format "%-26s %s" $name [expr {[string is integer $value] ? $value : [format %.3f $value]}]]
}
foreach {corner delay} {slow max fast max slow min fast min} {
  foreach {end option pins} [list count_d -to $count_pins beat_q -from $beat_pins] {
    set paths [find_timing_paths -corner $corner -path_delay $delay $option $pins]
    if {[llength $paths] == 0} {
      error "ECO report: no $delay path at $end, $corner corner"
    }
    puts $summary [format "%-26s %.3f" "${end}_${delay}_$corner" [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $summary

proc report {title args} {
  upvar file file
  set out [open $file a]
  puts $out "\n$title"
  close $out
  tee -quiet -append -file $file [list report_checks {*}$args -format full_clock_expanded -digits 3 -fields {cap slew}]
}
report "worst setup into the count, slow corner" -corner slow -path_delay max -to $count_pins
report "worst hold into the count, fast corner" -corner fast -path_delay min -to $count_pins
report "worst setup from the beat flops, slow corner" -corner slow -path_delay max -from $beat_pins
report "worst hold from the beat flops, fast corner" -corner fast -path_delay min -from $beat_pins
if {[llength $new_cells] > 0} {
  report "worst setup through the new cells, slow corner" -corner slow -path_delay max -through [get_pins -of_objects $new_cells -filter "direction == output"]
  report "worst hold through the new cells, fast corner" -corner fast -path_delay min -through [get_pins -of_objects $new_cells -filter "direction == output"]
}
puts [exec head -20 $file]
