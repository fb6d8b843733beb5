# Detailed routing
source flow/common.tcl

read_views SS
# The router takes most of a level's run time, and runs alone, so it gets twelve threads.
set_thread_count 12
read_db $out/6_1_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $out/route.guide

set reports $out/reports
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]

# Violations left here go to the ECO stage, whose router run repairs them with its own edits.
write_db $out/6_2_detail_route.odb
stage_summary detail_route "$markers router violations"
if {$markers > 0} {
  puts "WARNING: $markers router violations, see $reports/route_drc.rpt"
}
