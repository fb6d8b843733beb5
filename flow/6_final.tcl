# Fill, final views and extracted timing
source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint $out/$::env(ROUTED).odb {SS FF}
set block [ord::get_db_block]

# Flavour swaps of the post-route repair
set db [ord::get_db]
set fh [open $out/6_3_eco_swaps.txt]
set swapped 0
foreach line [split [string trim [read $fh]] \n] {
  if {$line eq ""} {
    continue
  }
  # Plain split, since instance names hold escaped brackets that list parsing would undo
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "repair swap '$line' names no instance or master"
    continue
  }
  $inst swapMaster $master
  incr swapped
}
close $fh
puts "$swapped flavour swaps applied"
set reports $out/reports

# Every gap in the rows gets a filler, which carries the rails across it.
# Both threshold flavours have their own implant, so each gets fillers of its own flavour.
filler_placement [concat $filler_cells [string map {_R _L} $filler_cells]]
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
check_supplies
check_grid

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final.spef
}
set_propagated_clock [all_clocks]

set fh [open $reports/final_timing.txt w]
puts $fh "Extracted parasitics, propagated clocks"
foreach corner {SS FF} {
  puts $fh "$corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps"
  puts $fh "$corner hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
close $fh
report_clock_skew >> $reports/final_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/final_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_timing.txt

# Mean register clock arrival, which the top's tree is matched to
set fh [open $reports/clock_arrival.txt w]
foreach corner {SS FF} {
  puts $fh "$corner [format %.1f [mean_clock_arrival core_clk $corner]]"
}
close $fh

# Picture of the routed level
save_image -width 800 $reports/final.png

set setup_ss [format %.0f [worst_slack -max -corner SS]]
set hold_ff [format %.0f [worst_slack -min -corner FF]]
stage_summary final "setup WNS $setup_ss ps (SS), hold WNS $hold_ff ps (FF), extracted"
