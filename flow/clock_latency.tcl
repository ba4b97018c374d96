# Clock latency of a register

# Latest arrival of the clock at a register clock pin at the slow corner, in ns
# The path tag names corner, transition, clock edge and whether the clock is propagated.
proc clock_latency {pin} {
  set clock [sta::find_clock clk]
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ slow \^max clk ([\^v]) \(clock prop\)} [$path tag] -> edge]} {
      set time [expr {1e9 * ([$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]])}]
      set latency [expr {$latency eq "" ? $time : max($latency, $time)}]
    }
  }
  $paths finish
  return $latency
}
