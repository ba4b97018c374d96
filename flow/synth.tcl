# Synthesis of one unit or of the top's glue

yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set synth_dir $build/synth
set unit [expr {[info exists ::env(SYNTH_UNIT)] ? $::env(SYNTH_UNIT) : ""}]
set part [expr {$unit eq "" ? $design : $unit}]
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
file mkdir $synth_dir

# Read cell and macro views as black boxes
read_liberty -lib $stdcell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Elaborate the unit alone, or the top with every other module as a black box
# A unit run reads only the files its module needs and starts Yosys's numbering afresh,
# so no other unit's source can move its mapping or its names.
if {$unit ne ""} {
  set top $::env(SYNTH_MODULE)
  set slang_args [list --top $top]
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
  }
} else {
  set top $design
  set sources {}
  set defined {}
  foreach file $::env(RTL_FILES) {
    set channel [open $file]
    dict set sources $file [regsub -all -line {//.*$} [read $channel] ""]
    close $channel
    foreach {- name} [regexp -all -inline -line {^\s*(?:module|package|interface)\s+(\w+)} [dict get $sources $file]] {
      dict set defined $name $file
    }
  }
  set slang_args [list --top $design]
  foreach name [dict keys $defined] {
    if {$name ne $design} {
      lappend slang_args --blackboxed-module $name
    }
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# List the units for their own runs
# Every parameter value of an instance goes to its run: slang sets those the module
# declares and ignores the local ones, so the unit elaborates as it does in the top.
# A unit's files are its module's file and each file defining a name that they use.
if {$unit eq ""} {
  set units {}
  set unit_parameters {}
  foreach name [lsort [dict keys $defined]] {
    foreach instance [lsort [split [string trim [tee -q -s result.string select -list $design/t:$name]] "\n"]] {
      if {$instance ne ""} {
        dict set units [lindex [split $instance /] 1] $name
      }
    }
  }
  if {[dict size $units] == 0} {
    error "no unit instance in $design"
  }
  set plan [open $synth_dir/units.mk w]
  puts $plan "SYNTH_UNITS := [lsort [dict keys $units]]"
  dict for {instance name} $units {
    set parameters {}
    foreach line [split [tee -q -s result.string dump $design/$instance] "\n"] {
      if {![regexp {^\s*parameter\s+(signed\s+)?\\(\S+)\s+(.*)$} $line -> signed parameter value]} continue
      if {[regexp {^-?[0-9]+$} $value]} {
        lappend parameters $parameter=$value
      } elseif {[regexp {^([0-9]+)'([01xz]+)$} $value -> width bits]} {
        lappend parameters $parameter=$width'[expr {$signed ne "" ? "s" : ""}]b$bits
      } else {
        error "parameter $parameter of $instance has a value the unit run cannot pass: $value"
      }
      dict lappend unit_parameters $instance $parameter
    }
    set files [list [dict get $defined $name]]
    for {set index 0} {$index < [llength $files]} {incr index} {
      dict for {used file} $defined {
        if {$used ne $design && $file ni $files && [regexp "\\m$used\\M" [dict get $sources [lindex $files $index]]]} {
          lappend files $file
        }
      }
    }
    puts $plan "SYNTH_MODULE_$instance := $name"
    puts $plan "SYNTH_PARAMETERS_$instance := $parameters"
    puts $plan "SYNTH_FILES_$instance := [lmap file $::env(RTL_FILES) {expr {$file in $files ? $file : [continue]}}]"
  }
  close $plan
}

# Drop assertions, which are for simulation only
chformal -remove
delete t:\$print

# Carry keep from register variables to their flops
setattr -set keep 1 a:keep %ci1:+\[Q\] t:\$*dff* %i
tee -q -o $synth_dir/${part}_keep.txt select -list a:keep t:\$*dff* %i

# Run generic synthesis
# The coarse steps are those of synth, but memories are not widened: widening packs two
# array words into one register word, and the register names would then no longer
# name the RTL's words. Read ports take no registers either: that moved the registers
# in front of the inverse tables behind them, as registers that the RTL does not have.
synth -top $top -flatten -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
synth -top $top -noabc -run fine:check
opt -purge

# Map flops and name them after their registers
dfflibmap -liberty $stdcell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1

# Mark the flops named after an output port, which the join names after the top's net
setattr -set output_register 1 o:* %ci1:+\[Q\] t:sg13g2_dfrbpq_1 %i

# Stop if a kept register, such as a clone, lost its flops
select -assert-none a:keep w:* %i a:keep w:* %i %ci1:+\[Q\] t:sg13g2_dfrbpq_1 %i %co1:+\[Q\] w:* %i %d

# Map logic against the slow corner
set sdc [open $::env(FUNC_SDC)]
regexp {set clock_period\s+([0-9.]+)} [read $sdc] -> clock_period
close $sdc
set abc_constraints $synth_dir/${part}_abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.020"
close $constraints
setundef -zero
abc -liberty $stdcell_lib -constr $abc_constraints -D [expr {round($clock_period * 1000)}] \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c"
splitnets
opt_clean -purge

# Put the objects in name order
# Splitnets adds its wires in an order that changes from one run to the next, and the
# passes below, the numbering too, follow that order.
sort

# Tie constants, one cell per pin
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Buffer the top's ports that another net drives
# A unit keeps its port aliases as assignments, which the join's flatten merges into
# the nets inside: a buffer there would be one that a flat netlist does not have.
if {$unit eq ""} {
  insbuf -buf sg13g2_buf_1 A X
}
opt_clean -purge

# Name what Yosys numbered
# Numbers given here stay inside this run, and the join puts the instance name in
# front of them, so the final netlist has no number left for write_verilog to assign.
sort
yosys rename -enumerate

# Count the part
set cells [llength [split [string trim [tee -q -s result.string select -list $top/c:* $top/t:*\$* %d]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list $top/t:sg13g2_dfrbpq_1]] "\n"]]
regexp {Chip area for module '\S+': ([0-9.]+)} [tee -q -s result.string -o $synth_dir/${part}_stat.txt stat -liberty $stdcell_lib $top] -> area
if {$unit eq ""} {
  set cells [expr {$cells - [dict size $units]}]
}
set count [open $synth_dir/${part}_count.txt w]
puts $count [list [expr {$unit eq "" ? "(top)" : $unit}] $top $cells $flops $area]
close $count

# Give each unit instance a module of its own
# Two instances of one module are mapped in two runs, so each needs its own name.
if {$unit eq ""} {
  dict for {instance name} $units {
    chtype -set ${name}_$instance $design/$instance
    if {[dict exists $unit_parameters $instance]} {
      setparam {*}[concat {*}[lmap parameter [dict get $unit_parameters $instance] {list -unset $parameter}]] $design/$instance
    }
  }
} else {
  yosys rename -top ${top}_$unit
}

# Write with attributes, which carry keep to the join
write_verilog -noexpr -nohex -nodec $synth_dir/$part.v
