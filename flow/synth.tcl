# Synthesis

yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
file mkdir $build $reports

# Read cell and macro views as black boxes
read_liberty -lib $stdcell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Elaborate the RTL
set slang_args [list --top $design]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Drop assertions, which are for simulation only
chformal -remove
delete t:\$print

# Carry keep from register variables to their flops
setattr -set keep 1 a:keep %ci1:+\[Q\] t:\$*dff* %i
tee -o $reports/[expr {$hierarchical ? "synth_units_keep.txt" : "synth_keep.txt"}] select -list a:keep t:\$*dff* %i

# Keep one module per unit for the count
if {$hierarchical} {
  foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    if {[regexp {^\S+\$([^.]+\.u_[^.]+)$} $module]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}

# Run generic synthesis
# The coarse steps are those of synth, but memories are not widened: widening packs two
# array words into one register word, and the register names would then no longer
# name the RTL's words. Read ports take no registers either: that moved the registers
# in front of the inverse tables behind them, as registers that the RTL does not have.
synth -top $design -flatten -run :coarse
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
synth -top $design -noabc -run fine:check
opt -purge

# Map flops and name them after their registers
dfflibmap -liberty $stdcell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1

# Stop if a kept register, such as a clone, lost its flops
select -assert-none a:keep w:* %i a:keep w:* %i %ci1:+\[Q\] t:sg13g2_dfrbpq_1 %i %co1:+\[Q\] w:* %i %d

# Map logic against the slow corner
set sdc [open $::env(FUNC_SDC)]
regexp {set clock_period\s+([0-9.]+)} [read $sdc] -> clock_period
close $sdc
set abc_constraints $build/abc.constr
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

# Tie constants, one cell per pin
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Report and write
if {$hierarchical} {
  set table [open $reports/synth_units.txt w]
  puts $table [format "%-20s %-20s %8s %8s %12s" instance module cells flops area_um2]
  set units [lsort [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"]]
  set total_cells 0
  foreach module [concat $units $design] {
    set instance (top)
    set unit $module
    regexp {^(\S+)\$[^.]+\.(u_\S+)$} $module -> unit instance
    set cells [llength [split [string trim [tee -q -s result.string select -list $module/c:* $module/t:*\$* %d]] "\n"]]
    if {$module eq $design} {
      set cells [expr {$cells - [llength $units]}]
    }
    set flops [llength [split [string trim [tee -q -s result.string select -list $module/t:sg13g2_dfrbpq_1]] "\n"]]
    regexp {Chip area for module '\S+': ([0-9.]+)} [tee -q -s result.string stat -liberty $stdcell_lib $module] -> area
    puts $table [format "%-20s %-20s %8d %8d %12.1f" $instance $unit $cells $flops $area]
    incr total_cells $cells
  }
  puts $table [format "%-20s %-20s %8d" total "" $total_cells]
  close $table
  tee -o $reports/synth_units_stat.txt stat -liberty $stdcell_lib
} else {
  tee -o $reports/synth_check.txt check -assert -mapped
  tee -o $reports/synth_stat.txt stat -liberty $stdcell_lib
  write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
}
