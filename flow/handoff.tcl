# Hand-off constraints of one level in one mode: the mode's SDC read on the final database
# and written out whole, with every value resolved and nothing sourced.
# Run once per mode, since a session holds one set of constraints.
source flow/common.tcl

set ::clock_tree_built 1
read_views SS
read_db $out/6_final.odb

# The port budgets count from a reference register that the constraints choose by its clock
# arrival, so the extracted wires are read first, as sign-off reads them.
read_spef $out/6_final.spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The written file must stand alone.
set fh [open $::env(HANDOFF_SDC)]
set text [read $fh]
close $fh
set fh [open $::env(HANDOFF_SDC) w]
puts $fh "# Leery-DLA hand-off constraints of $design, written by flow/handoff.tcl from [file tail $::env(SDC)]"
puts $fh "# on the final database. Times are in ps and capacitances in fF, the units of the ASAP7 Liberty."
puts -nonewline $fh $text
close $fh
if {[regexp -line {^\s*source\s} $text]} {
  fail "[file tail $::env(HANDOFF_SDC)] sources another file"
}
if {![regexp {create_clock} $text]} {
  fail "[file tail $::env(HANDOFF_SDC)] defines no clock"
}
stage_summary handoff "[file tail $::env(HANDOFF_SDC)] from [file tail $::env(SDC)], [llength [split $text \n]] lines"
