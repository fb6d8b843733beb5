# Clock tree, then setup and hold repair with the tree's latencies
source flow/common.tcl

open_checkpoint $out/4_place.odb {SS FF}
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The platform's clock wire estimate is 51 ohm/um, but the tree is routed on M5 and up.
set_wire_rc -clock -layer M5

source flow/$level/clock.tcl

# Port budgets follow the tree, so the constraints are read again with the tree's latencies.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
claim_port_paths
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
estimate_parasitics -placement

# Stage checks
check_supplies
check_macros $macro_orientations
check_timing_setup

# Reports
set reports $out/reports
set fh [open $reports/cts_timing.txt w]
puts $fh "Placement parasitics, propagated clocks"
foreach corner {SS FF} {
  puts $fh "$corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps"
  puts $fh "$corner hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
close $fh
report_clock_skew >> $reports/cts_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.txt

write_db $out/5_cts.odb
set setup_ss [format %.0f [worst_slack -max -corner SS]]
set hold_ff [format %.0f [worst_slack -min -corner FF]]
stage_summary cts "setup WNS $setup_ss ps (SS), hold WNS $hold_ff ps (FF), [llength [get_cells *]] instances"
