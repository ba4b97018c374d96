# Scan chain check

set block [ord::get_db_block]
set chain_count 8

# Find the next scan input or scan output behind a net, through buffers and the output gates
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Count the design's scan flops, spares left out
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

# Walk each chain from its input port
set problems {}
set lengths {}
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend problems "chain $chain after $length flops: [llength $next] scan successors"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[string match spare_* [$object getName]]} {
      lappend problems "chain $chain after $length flops: spare flop [$object getName] on the chain"
      break
    }
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain from scan_in\[$chain\] ends at '$end', not scan_out\[$chain\]"
  }
  lappend lengths $length
  incr visited $length
  puts [format "chain %d: %d flops, scan_in\[%d\] to %s" $chain $length $chain $end]
}
if {$visited != $scan_flops} {
  lappend problems "$visited flops on chains, $scan_flops scan flops"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  lappend problems "chain lengths $lengths differ by $spread"
}

# Check that the reset synchronizer's first stage feeds its second stage alone
set first_stage ""
foreach inst [$block getInsts] {
  if {![string match u_reset_sync.* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set loads [lsort -unique [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] getName
  }]]
  set ports [llength [[[$inst findITerm Q] getNet] getBTerms]]
  if {[llength $loads] == 1 && [string match u_reset_sync.* [lindex $loads 0]] && $ports == 0} {
    set first_stage "[$inst getName] feeds [lindex $loads 0] alone"
  }
}
if {$first_stage eq ""} {
  lappend problems "no reset synchronizer stage in u_reset_sync feeds only the next stage"
}

if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "FAIL  $problem"
  }
  error "scan chain check: [llength $problems] problem(s)"
}
puts "PASS  $chain_count chains, lengths $lengths, $scan_flops scan flops ($spare_flops spare flops left out), $first_stage"
