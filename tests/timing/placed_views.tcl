# Netlist and placement-estimate SPEF of a placed database, to try the timing scripts before routing
# openroad -exit -no_init tests/timing/placed_views.tcl, with ODB, NETLIST and SPEF set (EXTRA_LEF, EXTRA_LIB for the top)

source flow/kit.tcl
source $kit_dir/liberty_suppressions.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

foreach name {ODB NETLIST SPEF} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}

# Views
read_lef $tech_lef
foreach lef [kit_cell_lefs {L R}] {
  read_lef $lef
}
read_lef $sram_lef
if {[info exists ::env(EXTRA_LEF)]} {
  read_lef $::env(EXTRA_LEF)
}
foreach lib [concat [kit_liberty SS {L R}] [list $sram_lib]] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIB)]} {
  read_liberty $::env(EXTRA_LIB)
}
read_db $::env(ODB)

source $kit_dir/setRC.tcl

# Trial clock tree
# With TREE set to an SDC, a plain tree is built on the placed cells and left unlegalised. It
# exercises the propagated-clock checks and says nothing of the final tree.
if {[info exists ::env(TREE)]} {
  read_sdc $::env(TREE)
  estimate_parasitics -placement
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list BUFx4_ASAP7_75t_R -sink_clustering_enable
  set_propagated_clock [all_clocks]
}

# Parasitics from placement
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
puts "placed views: [file tail $::env(NETLIST)] and [file tail $::env(SPEF)] from [file tail $::env(ODB)]"
