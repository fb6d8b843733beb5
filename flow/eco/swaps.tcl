# ECO repair by threshold-voltage swaps on the routed database, every wire and clock cell kept
source flow/common.tcl
source flow/eco/lane_views.tcl

set ::clock_tree_built 1
read_views {SS FF}
read_db $out/eco_4_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $out/reports

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco_swaps.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/eco_swaps.spef
}
file delete $out/eco_swaps.spef

# The SDC picks the port budgets' reference registers as it is read, so it comes after
# the parasitics, as in the base's repair stage.
read_constraints $::env(SDC)
set_layer_parasitics
set_propagated_clock [all_clocks]

proc hold_wns {} {
  return [expr {min([worst_slack -min -corner FF], [worst_slack -min -corner SS])}]
}
set before_setup [worst_slack -max -corner SS]
set before_hold [hold_wns]

# Swaps
# Speed order is R, L, SL. Clock buffers and inverters keep their flavour, so the frozen
# tree keeps its cells, and so do dont_touch cells.
set flavour_order {R L SL}
set swaps [dict create]

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap {inst step} {
  if {[$inst isDoNotTouch] || [clock_cell $inst]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
    return 0
  }
  set position [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$position < 0 || $position >= [llength $::flavour_order]} {
    return 0
  }
  set master [$::db findMaster ${base}_ASAP7_75t_[lindex $::flavour_order $position]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  if {![dict exists $::swaps [$inst getName]]} {
    dict set ::swaps [$inst getName] $name
  }
  return 1
}

proc path_insts {args} {
  set paths {}
  foreach path_end [find_timing_paths {*}$args] {
    set insts {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
      if {[sta::is_clock $pin]} {
        break
      }
    }
    lappend paths $insts
  }
  return $paths
}

# Setup at SS
# Each pass makes every cell of every failing path one flavour faster.
for {set pass 1} {$pass <= 6} {incr pass} {
  set paths [path_insts -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach inst [lsort -unique [concat {*}$paths]] {
    incr changed [swap $inst 1]
  }
  puts "setup pass $pass: [llength $paths] endpoints failing, $changed cells faster,\
    WNS [format %.1f [worst_slack -max -corner SS]] ps"
  if {$changed == 0} {
    break
  }
}

# Hold at FF and SS
# A cell on a failing short path goes one flavour slower where setup stays met.
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths {}
  foreach corner {FF SS} {
    lappend paths {*}[path_insts -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  }
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach inst [lsort -unique [concat {*}$paths]] {
    set master [$inst getMaster]
    set hold_before [hold_wns]
    if {[swap $inst -1]} {
      if {[worst_slack -max -corner SS] < 0 || [hold_wns] < $hold_before} {
        $inst swapMaster $master
      } else {
        incr changed
      }
    }
  }
  puts "hold pass $pass: [llength $paths] endpoints failing, $changed cells slower, WNS [format %.1f [hold_wns]] ps"
  if {$changed == 0} {
    break
  }
}

# The final stage applies the list to the routed database, as in the base flow.
set fh [open $out/6_3_eco_swaps.txt w]
foreach inst [lsort -dictionary [dict keys $swaps]] {
  set master [[[$block findInst $inst] getMaster] getName]
  if {$master ne [dict get $swaps $inst]} {
    puts $fh "$inst $master"
  }
}
close $fh

set setup_ss [worst_slack -max -corner SS]
set hold [hold_wns]
set fh [open $reports/eco_swaps.txt w]
puts $fh "Extracted parasitics, propagated clocks"
puts $fh "before: setup WNS [format %.1f $before_setup] ps (SS), hold WNS [format %.1f $before_hold] ps (FF and SS)"
puts $fh "after: setup WNS [format %.1f $setup_ss] ps (SS), hold WNS [format %.1f $hold] ps (FF and SS)"
puts $fh "[dict size $swaps] cells swapped"
foreach inst [lsort -dictionary [dict keys $swaps]] {
  puts $fh "  $inst [dict get $swaps $inst] to [[[$block findInst $inst] getMaster] getName]"
}
close $fh

stage_summary eco_swaps "setup WNS [format %.0f $before_setup] ps before and [format %.0f $setup_ss] ps after (SS),\
  hold WNS [format %.0f $before_hold] ps before and [format %.0f $hold] ps after, [dict size $swaps] cells swapped"
