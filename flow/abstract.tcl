# Lane views for the top: Liberty for one corner per session, and the abstract LEF
# Loading one corner only keeps the fast view from taking the slow clock-to-output.
source flow/common.tcl

set corner $::env(CORNER)
read_views $corner
read_db $out/$::env(SOURCE).odb

# Once the tree is built the model holds its latency, and the port budgets count from it.
if {$::env(SOURCE) ni {4_1_global_place 4_place}} {
  set ::clock_tree_built 1
}

# The clock port stays undriven, because write_timing_model counts its driving cell into every arc.
set ::clock_driver ""
read_constraints $::env(SDC)
set_layer_parasitics
if {[file exists $out/$::env(SOURCE).spef]} {
  read_spef $out/$::env(SOURCE).spef
} else {
  estimate_parasitics -placement
}
check_timing_setup

# The model holds the latency inside the lane, none from outside it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
stage_summary abstract_$corner "[file tail $out/${design}_$corner.lib] from $::env(SOURCE)"
