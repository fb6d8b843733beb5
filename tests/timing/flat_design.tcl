# Flat leery_dla with its lanes as modules, one mode and one corner, sourced by the timing checks

source flow/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# Inputs
set mode [setting MODE func]
set corner [setting CORNER SS]
set clocks [setting CLOCKS propagated]
set top_netlist [setting TOP_NETLIST build/leery_dla/6_final.v]
set lane_netlist [setting LANE_NETLIST build/dla_lane/6_final.v]
set top_spef [setting TOP_SPEF build/leery_dla/6_final.spef]
set lane_spef [setting LANE_SPEF build/dla_lane/6_final.spef]
set sdc constraints/leery_dla_$mode.sdc

if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not '$corner'"
}
if {$clocks ni {propagated ideal}} {
  stop "CLOCKS must be propagated or ideal, not '$clocks'"
}
# The top's clock trunk is SLVT.
set libraries [concat [kit_liberty $corner {L R SL}] [list $sram_lib]]
foreach file [concat $libraries [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc /opt/signoff/sdc.tcl]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}
puts "inputs: mode $mode, corner $corner, $clocks clocks"
puts "  top   $top_netlist, $top_spef"
puts "  lane  $lane_netlist, $lane_spef"

# Warnings from a reader count as errors, because a name that the netlist lacks means a
# constraint or a parasitic network was dropped without a trace.
proc quiet_read {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop "$what: $result"
  }
  set misses [regexp -all -line -inline {^.*(Warning|Error|not found).*$} $log]
  if {[llength $misses] > 0} {
    stop "$what gave [llength $misses] warnings, the first: [lindex $misses 0]"
  }
}

# Cells, netlists and link
# The kit's known timing group on an output port (STA-1212), as in the flow's suppressions
suppress_msg 1212
set stage_start [clock seconds]
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design leery_dla

set lanes {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "dla_lane"} {
    lappend lanes [get_full_name $inst]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] == 0} {
  stop "no dla_lane instance under leery_dla"
}
puts "lanes: [llength $lanes] ([join $lanes {, }])"

# Parasitics
quiet_read "top SPEF" [list read_spef $top_spef]
foreach lane $lanes {
  quiet_read "$lane SPEF" [list read_spef -path $lane $lane_spef]
}

puts "netlists and parasitics loaded in [expr {[clock seconds] - $stage_start}] s"

# Constraints
# The SDC sets the clocks propagated through clock_tree_built, so its port budgets count from
# the mean register arrival of the built tree.
proc read_flat_constraints {} {
  global clocks mode sdc
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  quiet_read "$mode SDC" [list read_sdc $sdc]

  # With scan_en held at 1, OpenSTA times each clock gate on the kit's arcs for the
  # condition ENA+(!ENA*SE), which have a falling edge only, so no rising clock passed a
  # gate and 13,105 endpoints went untimed. The shift check lets scan_en toggle instead,
  # which times every gate on its unconditional arcs and each flop's D path beside its SI.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # The top's SDC has no SRAM derate, so the lane's 10% each way is repeated for the SRAMs
  # inside the lanes, as their view is typical only.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}
