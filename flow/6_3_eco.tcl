# Repair after detailed routing by threshold-voltage swaps
# Every kit cell has the same outline and pin shapes in its three flavours, so a swap leaves
# each cell where it stands and each wire as routed. Repair that resizes or adds cells needs
# new wires, and a reroute after a whole repair laid new detours and undid it (-117 ps
# became -288 ps on the lane). So only a level that asks for it sizes or buffers its few
# nets over the slew limit and routes them again, before this stage, and this stage only
# swaps flavours: SLVT on late paths and weak drivers, and slower flavours on short paths.
source flow/common.tcl

set ::clock_tree_built 1
read_views {SS FF}
read_db $out/$::env(ROUTED).odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $out/reports

# A database routed before every stage read SLVT lacks its masters.
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  foreach lef [kit_cell_lefs SL] {
    read_lef $lef
  }
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_3_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_3_eco.spef
}

# Constraints after the parasitics
# Port budgets refer to the register nearest the mean clock arrival, which the SDC picks
# as it is read. Read before the parasitics, the top's core_clk budgets referred to a
# register 25 ps earlier than sign-off's, and sign-off missed setup on m_axis_tready by
# 3.7 ps where this stage read +21 ps (run 42).
read_constraints $::env(SDC)
set_layer_parasitics
set_propagated_clock [all_clocks]

set before_setup [format %.1f [worst_slack -max -corner SS]]
set before_hold [format %.1f [expr {min([worst_slack -min -corner FF], [worst_slack -min -corner SS])}]]
set before_slew [sta::max_slew_violation_count]
puts "before: setup WNS $before_setup ps (SS), hold WNS $before_hold ps, $before_slew slew violations"

# Flavours
# Speed order is R, L, SL. The SLVT share stays well inside the specification's 25%.
set flavour_order {R L SL}
set slvt_cap [expr {int(0.20 * [llength [$block getInsts]])}]
set slvt_count 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
set swaps [dict create]

proc flavour_of {inst} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# The top's trunk and H-tree buffers are dont_touch, and stay as built.
proc swap_flavour {inst flavour} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base old] || $old eq $flavour} {
    return 0
  }
  if {$flavour eq "SL" && $::slvt_count >= $::slvt_cap} {
    return 0
  }
  set master [$::db findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  if {$flavour eq "SL"} {
    incr ::slvt_count
  }
  if {$old eq "SL"} {
    incr ::slvt_count -1
  }
  if {![dict exists $::swaps [$inst getName]]} {
    dict set ::swaps [$inst getName] $name
  }
  return 1
}

proc faster {inst} {
  set flavour [flavour_of $inst]
  set next [lindex $::flavour_order [expr {[lsearch $::flavour_order $flavour] + 1}]]
  if {$flavour eq "" || $next eq ""} {
    return 0
  }
  return [swap_flavour $inst $next]
}

# Clock pin of a register or macro, and the buffers that drive it, from the leaf upwards
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_path_buffers {inst} {
  set buffers {}
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    return $buffers
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    lappend buffers $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return $buffers
}

# Egress slot clock gates
# The egress slots' data registers are the latest sinks of core_clk at the top: 550.7 ps at
# SS in run 43, which put the skew over both levels 1.8 ps past its 100 ps limit. Their
# clock gates take SLVT, which keeps every wire and brought those registers to 539.7 ps
# on that database.
set slot_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^u_egress\.g_slot\\?\[[0-9]+\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
    if {[flavour_of $inst] ne "SL" && ![swap_flavour $inst SL]} {
      fail "clock gate [$inst getName] could not take SLVT"
    }
    incr slot_gates
  }
}
if {$level eq "leery_dla" && $slot_gates != 8} {
  fail "$slot_gates egress slot clock gates found, where the top has 8"
}

# Port registers far from the mean
# Sign-off holds every register behind a port within 50 ps of the mean clock arrival. A late
# one gets the buffers of its own clock path made faster, from its leaf upwards, until it
# is within the target. The root buffer and the one below it feed every register and would
# move the mean with them, so they stay.
set port_skew_target 35.0
set mean [mean_clock_arrival core_clk SS]
proc clock_offset {inst} {
  set mean $::mean
  set pin [sta::find_pin "[$inst getName]/[[[clock_iterm $inst] getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk]} {
    return 0.0
  }
  return [expr {[sta::time_sta_ui [dict get $arrivals core_clk SS]] - $mean}]
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(core_clk|scan_en|scan_mode)$} [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [registers_near_port $bterm 8] {
    if {[clock_iterm $inst] ne "NULL"} {
      dict set port_registers $inst 1
    }
  }
}
foreach inst [dict keys $port_registers] {
  set offset [clock_offset $inst]
  if {$offset <= $port_skew_target} {
    continue
  }
  set changed {}
  foreach buffer [lrange [clock_path_buffers $inst] 0 end-2] {
    if {[swap_flavour $buffer SL]} {
      lappend changed [$buffer getName]
      set mean [mean_clock_arrival core_clk SS]
    }
    if {[clock_offset $inst] <= $port_skew_target} {
      break
    }
  }
  puts "port register [$inst getName]: [format %.1f $offset] ps after the mean, now\
    [format %.1f [clock_offset $inst]] ps, clock buffers made SLVT: $changed"
}

# Cells of a path, from the capturing register through the gates to the launching register
proc data_path_insts {path_end} {
  set insts {}
  set pins [[$path_end path] pins]
  foreach pin $pins {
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
  return $insts
}

# Setup at SS
# Each pass speeds up every cell of every path under the margin by one flavour. The paths
# are let go before any swap, because a swap under a held path crashed the next search.
proc path_insts {args} {
  set ends [find_timing_paths {*}$args]
  set paths {}
  foreach path_end $ends {
    lappend paths [data_path_insts $path_end]
  }
  return $paths
}
for {set pass 1} {$pass <= 12} {incr pass} {
  set paths [path_insts -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach inst [lsort -unique [concat {*}$paths]] {
    incr changed [faster $inst]
  }
  puts "setup pass $pass: [llength $paths] endpoints under $setup_margin ps, $changed cells faster,\
    WNS [format %.1f [worst_slack -max -corner SS]] ps, SLVT $slvt_count"
  if {$changed == 0} {
    break
  }
}

# Slew at SS
# The driver of every net with a pin over the limit becomes SLVT.
tee -quiet -variable slew_report {report_check_types -max_slew -violators -corner SS}
set changed 0
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
  set net [get_nets -of_objects [sta::find_pin $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    incr changed [swap_flavour [sta::sta_to_db_inst [$driver instance]] SL]
  }
}
puts "slew: $changed drivers made SLVT, [sta::max_slew_violation_count] violations left"

# Hold at FF and SS
# A cell on a short path or a buffer of its launching clock goes one flavour slower, and a
# buffer of its capturing clock one flavour faster, wherever setup keeps its margin and no
# hold path gets worse. The two buffers nearest the root feed every register and stay.
proc slower {inst} {
  set flavour [flavour_of $inst]
  set position [lsearch $::flavour_order $flavour]
  if {$flavour eq "" || $position == 0} {
    return 0
  }
  return [swap_flavour $inst [lindex $::flavour_order [expr {$position - 1}]]]
}
set hold_target 5.0
for {set pass 1} {$pass <= 6} {incr pass} {
  set paths {}
  foreach corner {FF SS} {
    lappend paths {*}[path_insts -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_target]
  }
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  set candidates {}
  foreach inst [lsort -unique [concat {*}$paths]] {
    lappend candidates [list $inst slower]
  }
  foreach path $paths {
    foreach buffer [lrange [clock_path_buffers [lindex $path end]] 0 end-2] {
      lappend candidates [list $buffer slower]
    }
    foreach buffer [lrange [clock_path_buffers [lindex $path 0]] 0 end-2] {
      lappend candidates [list $buffer faster]
    }
  }
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate inst direction
    set master [$inst getMaster]
    set setup_before [worst_slack -max -corner SS]
    set hold_before [expr {min([worst_slack -min -corner FF], [worst_slack -min -corner SS])}]
    if {[$direction $inst]} {
      if {[worst_slack -max -corner SS] < min($setup_before, $setup_margin)
          || min([worst_slack -min -corner FF], [worst_slack -min -corner SS]) < $hold_before} {
        swap_flavour $inst [regsub {^.*_ASAP7_75t_} [$master getName] {}]
      } else {
        incr changed
      }
    }
  }
  puts "hold pass $pass: [llength $paths] endpoints under $hold_target ps, $changed cells swapped,\
    WNS [format %.1f [worst_slack -min -corner FF]] ps (FF), [format %.1f [worst_slack -min -corner SS]] ps (SS)"
  if {$changed == 0} {
    break
  }
}

# The swaps go to a list that the final stage applies to the routed database, because
# extraction drops the detailed router's patches from the database it works on, and a
# database written here failed DRC and LVS on them.
set fh [open $out/6_3_eco_swaps.txt w]
foreach inst [lsort -dictionary [dict keys $swaps]] {
  set master [[[$block findInst $inst] getMaster] getName]
  if {$master ne [dict get $swaps $inst]} {
    puts $fh "$inst $master"
  }
}
close $fh

set fh [open $reports/eco_timing.txt w]
puts $fh "Extracted parasitics, propagated clocks"
puts $fh "before swaps: setup WNS $before_setup ps (SS), hold WNS $before_hold ps, $before_slew slew violations"
puts $fh "[dict size $swaps] cells swapped, $slvt_count SLVT"
foreach corner {SS FF} {
  puts $fh "$corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps"
  puts $fh "$corner hold WNS [format %.1f [worst_slack -min -corner $corner]] ps"
}
set after_slew [sta::max_slew_violation_count]
puts $fh "slew violations $after_slew"
close $fh
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -digits 1 >> $reports/eco_timing.txt

set setup_ss [format %.0f [worst_slack -max -corner SS]]
set hold_ff [format %.0f [worst_slack -min -corner FF]]
stage_summary eco "setup WNS $setup_ss ps (SS), hold WNS $hold_ff ps (FF), $after_slew slew violations, [dict size $swaps] cells swapped, $slvt_count SLVT"
