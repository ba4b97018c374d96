# Flow constraints

read_sdc $::env(FUNC_SDC)

# Leave scan_en free in the flow
# Under case analysis its net of about 5,000 scan enables would get neither a port buffer
# nor a buffer tree, and shift paths would get no hold repair. It changes only at the shift
# period, so its setup is cut here to keep repair off the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair hold with the scan_en port net held
# Hold repair that takes the port itself as the driver of a short scan_en path stops with
# RSZ-3009 (no loads), so the delay cells of those paths go behind the port buffer instead.
proc repair_hold {args} {
  set_dont_touch [get_nets scan_en]
  repair_timing -hold {*}$args
  unset_dont_touch [get_nets scan_en]
}

# Aim the ring and Chien-Forney stages at 87% of the period
# A stage counts its path and the setup time of its capture register against the period,
# and the specification limits it to 90%. Their capture registers get 0.95 ns of setup
# uncertainty in place of 0.21 ns, so that repair leaves each stage near 6.0 ns whatever
# the clock skew between its registers. Sign-off reads the functional constraints without this.
# STAGE_UNCERTAINTY gives a derivative with a lower stage limit its own aim.
set stage_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_me_ring.* [get_full_name $pin]] || [string match u_chien_forney.* [get_full_name $pin]]} {
    lappend stage_clock_pins $pin
  }
}
if {[llength $stage_clock_pins] < 2000} {
  error "timing: only [llength $stage_clock_pins] stage register clock pins found"
}
set stage_uncertainty 0.95
if {[info exists ::env(STAGE_UNCERTAINTY)] && $::env(STAGE_UNCERTAINTY) ne ""} {
  set stage_uncertainty $::env(STAGE_UNCERTAINTY)
}
set_clock_uncertainty -setup $stage_uncertainty $stage_clock_pins
