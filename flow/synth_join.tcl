# Synthesis: join of the units and the top

yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set synth_dir $build/synth
set units $::env(SYNTH_UNITS)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $reports

# Read cell and macro views as black boxes
read_liberty -lib $stdcell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the mapped units and the top
foreach unit $units {
  read_verilog $synth_dir/$unit.v
}
read_verilog $synth_dir/$design.v
hierarchy -check -top $design

# List the bits of a signal, lowest first, with the names splitnets gives them
proc signal_bits {signal widths} {
  set bits {}
  foreach {- name range constant} [regexp -all -inline {\\(\S+)(?:\s+\[([0-9:]+)\])?|([0-9]+)'[01xz]+} $signal] {
    if {$constant ne ""} {
      lappend bits {*}[lrepeat $constant ""]
    } elseif {$range ne ""} {
      lassign [split $range :] high low
      if {$low eq ""} {
        set low $high
      }
      for {set index $high} {$index >= $low} {incr index -1} {
        lappend bits "$name\[$index\]"
      }
    } elseif {[dict get $widths $name] == 1} {
      lappend bits $name
    } else {
      for {set index [expr {[dict get $widths $name] - 1}]} {$index >= 0} {incr index -1} {
        lappend bits "$name\[$index\]"
      }
    }
  }
  return [lreverse $bits]
}

# Read the wire widths of the top
set widths {}
foreach line [split [tee -q -s result.string dump $design/w:*] "\n"] {
  if {![regexp {^\s*wire (.*)\\(\S+)$} $line -> options name]} continue
  if {[regexp {offset|upto} $options]} {
    error "wire $name of $design not numbered from bit 0"
  }
  dict set widths $name [expr {[regexp {width ([0-9]+)} $options -> width] ? $width : 1}]
}

# Find the top's net for each flop of a unit output
# The unit named such a flop after its port bit, and a flat synthesis names it after the
# net that the top connects there.
set renames {}
foreach unit $units {
  set channel [open $synth_dir/${unit}_count.txt]
  set module [lindex [read $channel] 1]_$unit
  close $channel
  set ports {}
  foreach line [split [tee -q -s result.string dump $design/$unit] "\n"] {
    if {[regexp {^\s*connect \\(\S+) (.*)$} $line -> port signal]} {
      dict set ports $port [signal_bits $signal $widths]
    }
  }
  foreach line [split [tee -q -s result.string dump $module/o:*] "\n"] {
    if {[regexp {^\s*wire .*(offset|upto)} $line]} {
      error "port of $module not numbered from bit 0: $line"
    }
  }
  foreach flop [split [string trim [tee -q -s result.string select -list $module/t:sg13g2_dfrbpq_1 $module/a:output_register %i]] "\n"] {
    if {$flop eq ""} continue
    set name [lindex [split $flop /] 1]
    if {![regexp {^(\w+)(?:\[([0-9]+)\])?_reg$} $name -> port index]} {
      error "flop $flop of an output has no port name"
    }
    set net [lindex [expr {[dict exists $ports $port] ? [dict get $ports $port] : {}}] [expr {$index eq "" ? 0 : $index}]]
    if {$net ne ""} {
      lappend renames $unit.$name ${net}_reg
    }
  }
}

# Flatten and name the flops of unit outputs after the top's nets
flatten
yosys cd $design
foreach {old new} $renames {
  yosys rename $old $new
}
yosys cd

# Keep one name for each net
opt_clean -purge

# Buffer the top's ports that another net drives, and name the buffers after them
insbuf -buf sg13g2_buf_1 A X
yosys rename -wire -suffix _buffer t:sg13g2_buf_1

# Stop if a kept register, such as a clone, lost its flops
select -assert-none a:keep w:* %i a:keep w:* %i %ci1:+\[Q\] t:sg13g2_dfrbpq_1 %i %co1:+\[Q\] w:* %i %d

# Stop on a name left for write_verilog to number, which would shift with any change
select -assert-none n:\$*

# List the kept registers under their instances
set keep [open $reports/synth_keep.txt w]
foreach unit $units {
  set channel [open $synth_dir/${unit}_keep.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^[^/]+/\$driver\$(.+)$} $line -> register]} {
      error "unparsed line in ${unit}_keep.txt: $line"
    }
    puts $keep "$design/\$driver\$$unit.$register"
  }
  close $channel
}
close $keep

# Count each unit from its own run
set table [open $reports/synth_units.txt w]
puts $table [format "%-20s %-20s %8s %8s %12s" instance module cells flops area_um2]
set rows {}
foreach part [concat $units $design] {
  set channel [open $synth_dir/${part}_count.txt]
  lappend rows [string trim [read $channel]]
  close $channel
}
set total_cells 0
foreach row [concat [lsort -index 1 [lrange $rows 0 end-1]] [lrange $rows end end]] {
  lassign $row instance module cells flops area
  puts $table [format "%-20s %-20s %8d %8d %12.1f" $instance $module $cells $flops $area]
  incr total_cells $cells
}
puts $table [format "%-20s %-20s %8d" total "" $total_cells]
close $table

# Report and write in name order
sort
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $stdcell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
