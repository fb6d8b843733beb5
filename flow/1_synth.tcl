# Synthesis at the SS corner
yosys -import
source flow/kit.tcl
source flow/$::env(LEVEL)/synthesis.tcl

# A revision builds into a folder of its own
set out build/$::env(LEVEL)
if {[info exists ::env(BUILD_DIR)]} {
  set out $::env(BUILD_DIR)
}
file mkdir $out/reports

set flop_flavour [lindex $flavours 0]
set libs [kit_liberty SS $flavours]
set seq_lib [lindex [kit_liberty SS $flop_flavour] end]

# Kit cells and macros as black boxes
foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -lib $lib
}

set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach module $synth_blackboxes {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

# Registers copied on purpose
# The generic optimisation merges flops of equal data and clock, and the memory passes
# merge equal words of an array, so a register that the RTL copies once per group of
# loads would come out as one flop driving loads across the die. A level's settings name
# such registers. Their arrays are mapped to flops here, before any merge, and their flops
# are marked keep, which the merge leaves alone.
if {[info exists keep_registers] && [llength $keep_registers]} {
  yosys proc
  flatten
  foreach register $keep_registers {
    memory_collect m:*$register*
    memory_map t:\$mem_v2 n:*$register* %i
  }
  foreach register $keep_registers {
    # A name that matches no flop stops synthesis.
    select -assert-min 1 t:*dff* n:*$register* %i
    setattr -set keep 1 t:*dff* n:*$register* %i
  }
  # One cell a bit, since the width reduction would otherwise fold equal bits of a word.
  simplemap t:*dff* a:keep %i
  select -count t:*DFF* a:keep %i
}

# Generic synthesis
# The fine stage maps adders to Kogge-Stone carry trees. The kit's full-adder map
# and the generic ABC pass are left out, because both give slow arithmetic here.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt_clean -purge

# Flop names
# Flops take the name of the RTL register bit they drive, so that equivalence and
# the scan chain report read RTL names.
splitnets
yosys rename -wire t:*DFF*

# Flop mapping
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# Logic mapping
set constraint_file $out/abc.constr
set fh [open $constraint_file w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_$flop_flavour"
puts $fh "set_load 3.9"
close $fh

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
# ABC maps for delay over structural choices and then sizes the gates. The fraig, scorr
# and dc2 steps of its default script are left out, because they dominate the run time
# at this size and gain little.
set abc_script "+strash;&get,-n;&st;&dch;&nf,-D,$abc_delay;&put;buffer,-c;topo;upsize,-c,-D,$abc_delay;dnsize,-c,-D,$abc_delay;stime,-p"
# An ECO revision's reference can be mapped without structural choices and sizing, so that
# the nets that its RTL keeps for the cone copy stay in the structure that the RTL gives them.
if {[info exists ::env(ABC_KEEP_STRUCTURE)] && $::env(ABC_KEEP_STRUCTURE)} {
  set abc_script "+strash;&get,-n;&st;&nf;&put;topo;stime,-p"
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file

splitnets
opt_clean -purge
hilomap -hicell $tie_high$flop_flavour H -locell $tie_low$flop_flavour L

# Reports
tee -q -o $out/reports/synth_check.txt check -assert -mapped
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Cell counts by kind and threshold flavour, from the netlist
set fh [open $out/1_synth.v]
set netlist [read $fh]
close $fh
set counts [dict create total 0 flops 0 clock_gates 0 ties 0 macros 0 L 0 R 0 SL 0]
foreach {line cell flavour} [regexp -all -inline -line {^\s+(\S+?)(?:_ASAP7_75t_(L|R|SL))?\s+\S+\s*\($} $netlist] {
  if {$flavour eq ""} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  dict incr counts $flavour
  switch -glob $cell {
    DFF* - SDF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    TIE* {dict incr counts ties}
  }
}
set total [dict get $counts total]
set fh [open $out/reports/synth_stat.txt a]
puts $fh "\nStandard cells $total, flops [dict get $counts flops], clock gates [dict get $counts clock_gates], ties [dict get $counts ties], macros [dict get $counts macros]"
foreach flavour {L R SL} {
  puts $fh [format "%-3s %6d cells %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / max(1, $total)}]]
}
close $fh

set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
if {$slvt_share > $slvt_limit_pct} {
  puts "ERROR: SLVT is [format %.1f $slvt_share]% of cells, above $slvt_limit_pct%"
  exit 1
}
puts "SUMMARY $::env(LEVEL) synth: $total cells, [dict get $counts flops] flops, SLVT [format %.1f $slvt_share]%"
