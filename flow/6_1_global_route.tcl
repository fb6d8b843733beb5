# Global routing and repair with routed parasitics
source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint $out/5_cts.odb {SS FF}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set reports $out/reports
global_route -guide_file $out/route.guide -congestion_iterations 50 \
  -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set before_setup [format %.0f [worst_slack -max -corner SS]]
set before_hold [format %.0f [worst_slack -min -corner FF]]

# Repair on the routed estimate, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
if {[info exists claim_at_global_route] && $claim_at_global_route} {
  claim_port_paths
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# Steps of the level's own
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}
write_guides $out/route.guide
estimate_parasitics -global_routing

set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
check_supplies
check_timing_setup

# ASAP7's technology LEF holds no antenna rules, so this finds nothing by construction.
check_antennas

set fh [open $reports/grt_timing.txt w]
puts $fh "Global route parasitics, propagated clocks"
puts $fh "before repair: setup WNS $before_setup ps (SS), hold WNS $before_hold ps (FF)"
foreach corner {SS FF} {
  puts $fh "$corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps"
  puts $fh "$corner hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
close $fh
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/grt_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_timing.txt

write_db $out/6_1_global_route.odb
set setup_ss [format %.0f [worst_slack -max -corner SS]]
set hold_ff [format %.0f [worst_slack -min -corner FF]]
stage_summary global_route "setup WNS $setup_ss ps (SS), hold WNS $hold_ff ps (FF), [llength [get_cells *]] instances"
