# Repair on extracted parasitics after detailed routing, routed again by ECO
source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint $out/6_2_detail_route.odb {SS FF}
set block [ord::get_db_block]
set reports $out/reports
set_thread_count 12
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_propagated_clock [all_clocks]

proc read_extracted {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::out/6_3_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $::out/6_3_eco.spef
  }
}

read_extracted
set before_setup [format %.1f [worst_slack -max -corner SS]]
set before_hold [format %.1f [worst_slack -min -corner FF]]
set before_slew [sta::max_slew_violation_count]
puts "before: setup WNS $before_setup ps (SS), hold WNS $before_hold ps (FF), $before_slew slew violations"

# Masters, places and net pins before repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Port registers far from the mean
# The stock tree's clusters can leave a port register on a slow leaf, 69 ps after the mean
# where the port skew limit is 50 ps. Such a register moves to the net of the nearby clock
# pin of the same ungated tree, a leaf buffer's input or another register's, that is
# closest to the mean at every corner. The leaves nearest that register all hung on one
# long branch and were as late as its own.
set port_skew_target 35.0
set tap_reach 25.0
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set means [dict create]
foreach corner {SS FF} {
  dict set means $corner [sta::time_sta_ui [expr {[tcl::mathop::+ {*}[lmap {pin corners} $latencies {dict get $corners $corner}]] / [dict size $latencies]}]]
}
proc worst_offset {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offset 0.0
  if {![dict exists $arrivals core_clk]} {
    return $offset
  }
  foreach corner {SS FF} {
    set offset [expr {max($offset, abs([sta::time_sta_ui [dict get $arrivals core_clk $corner]] - [dict get $::means $corner]))}]
  }
  return $offset
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(core_clk|scan_en|scan_mode)$} [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [registers_near_port $bterm 8] {
    dict set port_registers $inst 1
  }
}
set tree_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_\S+_core_clk_regs$} [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend tree_pins $iterm
      }
    }
  }
}
set moved_clocks 0
foreach inst [dict keys $port_registers] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set offset [worst_offset [sta::find_pin "$name/CLK"]]
  if {$offset <= $port_skew_target} {
    continue
  }
  set driver [[$clock_iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {_core_clk_regs$} [[$driver getInst] getName]]} {
    puts "port register $name: [format %.1f $offset] ps from the mean, not on the ungated tree, left"
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_offset $offset
  foreach iterm $tree_pins {
    set other [$iterm getInst]
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $tap_reach * [$block getDbUnitsPerMicron] || $other eq $inst} {
      continue
    }
    set other_offset [worst_offset [sta::find_pin "[$other getName]/[[$iterm getMTerm] getName]"]]
    if {$other_offset < $best_offset} {
      set best $iterm
      set best_offset $other_offset
    }
  }
  if {$best eq ""} {
    puts "port register $name: [format %.1f $offset] ps from the mean, no better clock pin within $tap_reach um"
    continue
  }
  $clock_iterm disconnect
  set net [$best getNet]
  $clock_iterm connect $net
  incr moved_clocks
  puts "port register $name: [format %.1f $offset] ps from the mean, moved to [$net getName] beside [[$best getInst] getName] ([format %.1f $best_offset] ps)"
}
puts "port registers: [dict size $port_registers], $moved_clocks moved to another clock net"

# A level that meets timing and slew after routing keeps its wires.
if {$moved_clocks == 0 && $before_setup >= 0 && $before_hold >= 0 && $before_slew == 0} {
  write_db $out/6_3_eco.odb
  stage_summary eco "setup WNS $before_setup ps (SS), hold WNS $before_hold ps (FF), no repair needed, routing kept"
  exit
}

# Repair
# Slew and capacitance keep a margin, because rerouted nets come out longer than estimated.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Changed nets
# Nets whose pins changed or whose cells moved lose their wires and get new global routes.
# Every other signal wire comes off after that, and the router lays all of them again along
# the guides. With only the changed nets stripped, the router drew every net a second time
# over its old wires (936,067 violations at half of its first pass). With every wire
# stripped before the incremental global route, that route took each net as changed and
# ran for over half an hour.
proc changed_cells {} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved $name 1
    }
  }
  return $moved
}
set moved [changed_cells]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: [dict size $moved] cells new, resized or moved, $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]

# The database is written straight after routing, and any router violation stays in it for
# sign-off's DRC to report. The final stage writes the path reports.
write_db $out/6_3_eco.odb

set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
check_supplies

read_extracted
set fh [open $reports/eco_timing.txt w]
puts $fh "Extracted parasitics, propagated clocks"
puts $fh "before repair: setup WNS $before_setup ps (SS), hold WNS $before_hold ps (FF), $before_slew slew violations"
puts $fh "[dict size $moved] cells new, resized or moved, $changed nets changed, $markers router violations"
foreach corner {SS FF} {
  puts $fh "$corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps"
  puts $fh "$corner hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
set after_slew [sta::max_slew_violation_count]
puts $fh "slew violations $after_slew"
close $fh

set setup_ss [format %.0f [worst_slack -max -corner SS]]
set hold_ff [format %.0f [worst_slack -min -corner FF]]
stage_summary eco "setup WNS $setup_ss ps (SS), hold WNS $hold_ff ps (FF), $after_slew slew violations, $changed nets changed, $markers router violations"
