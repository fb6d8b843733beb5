# Electrical repair, detailed placement and placement reports
source flow/common.tcl

open_checkpoint $out/4_1_global_place.odb SS
set_dont_use $dont_use_cells
estimate_parasitics -placement

repair_design
repair_timing -setup -verbose
global_connect
claim_port_paths

detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
estimate_parasitics -placement

# Stage checks
check_supplies
check_grid
check_macros $macro_orientations
check_timing_setup

# Reports
set reports $out/reports
set fh [open $reports/place_timing.txt w]
puts $fh "SS corner, placement parasitics, ideal clocks"
puts $fh "WNS [worst_slack_ps] ps"
puts $fh "TNS [total_negative_slack_ps] ps"
close $fh
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt

# Utilisation is cell area over the core less the macros and their halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set placeable [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set flavour_counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set placeable [expr {$placeable - double($x1 - $x0) * ($y1 - $y0)}]
    continue
  }
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavour_counts $flavour
    incr cells
  }
}
set utilisation [expr {100.0 * $cell_area / $placeable}]
set fh [open $reports/place_area.txt w]
puts $fh [format "Standard cells %.0f um2 (taps included) over %.0f um2 of placeable core: %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}] $utilisation]
puts $fh "Cells $cells (taps excluded)"
foreach flavour {L R SL} {
  puts $fh [format "%-3s %6d cells %5.1f%%" $flavour [dict get $flavour_counts $flavour] [expr {100.0 * [dict get $flavour_counts $flavour] / max(1, $cells)}]]
}
close $fh

source flow/port_registers.tcl

# Picture of the cells and macros, with every metal layer hidden
set view {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[lsearch -exact {ROUTING CUT} [$layer getType]] >= 0} {
    lappend view -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 800 {*}$view $reports/place.png

write_db $out/4_place.odb
stage_summary place "WNS [worst_slack_ps] ps, TNS [total_negative_slack_ps] ps, $cells cells, utilisation [format %.1f $utilisation]%"
