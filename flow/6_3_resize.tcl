# Sizing and buffering of the nets over the slew limit after detailed routing
# The edits go to a list, and the next stage makes them in a session that did not extract,
# because extraction drops the detailed router's patches from the database it works on.
source flow/common.tcl

set ::clock_tree_built 1
open_checkpoint $out/6_2_detail_route.odb {SS FF}
set db [ord::get_db]
set block [ord::get_db_block]
set reports $out/reports
set_propagated_clock [all_clocks]

# A database routed before every stage read SLVT lacks its masters.
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  foreach lef [kit_cell_lefs SL] {
    read_lef $lef
  }
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_3_resize.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_3_resize.spef
}

# Nets over the limit, by their worst pin at SS or FF
# Nets within slew_margin of the kit's 320 ps limit count too, because sign-off's own
# extraction reads some pins a few picoseconds slower than this one.
set slew_margin 30.0
set_max_transition [expr {320.0 - $slew_margin}] [current_design]
set slew_nets [dict create]
foreach corner {SS FF} {
  tee -quiet -variable slew_report [list report_check_types -max_slew -violators -corner $corner]
  foreach {line pin_name slew} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $slew_report] {
    set net [get_nets -of_objects [sta::find_pin $pin_name]]
    if {![dict exists $slew_nets $net] || [dict get $slew_nets $net] < $slew} {
      dict set slew_nets $net $slew
    }
  }
}
set before_setup [worst_slack -max -corner SS]
puts "[dict size $slew_nets] nets within $slew_margin ps of the slew limit at SS or FF, setup WNS [format %.1f $before_setup] ps (SS)"

proc worst_slew {net} {
  set worst 0.0
  foreach corner {SS FF} {
    tee -quiet -variable report [list report_check_types -max_slew -corner $corner -net [get_full_name $net]]
    foreach {line slew} [regexp -all -line -inline {^\S+\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \(} $report] {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Larger drives of a cell, weakest first. The xp and x1p sizes stay out, as in mapping.
proc larger_drives {master} {
  set name [$master getName]
  set drives {}
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
    foreach step {4f 6f 8 10 12f 16f} {
      if {[string trimright $step f] > $size} {
        lappend drives BUFx${step}_ASAP7_75t_$flavour
      }
    }
  } elseif {[regexp {^(.*x)(\d+)(_ASAP7_75t_(L|R|SL))$} $name -> stem size tail]} {
    for {set next [expr {$size + 1}]} {$next <= 4} {incr next} {
      lappend drives $stem$next$tail
    }
  }
  return [lmap drive $drives {
    set larger [$::db findMaster $drive]
    if {$larger eq "NULL"} continue
    set larger
  }]
}

# Buffer for a group of loads, by their capacitance at SS
proc buffer_for_load {flavour load_ff} {
  foreach {size most_ff} {4f 20 6f 35 8 50 12f 70} {
    if {$load_ff <= $most_ff} {
      return BUFx${size}_ASAP7_75t_$flavour
    }
  }
  return BUFx16f_ASAP7_75t_$flavour
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Width plus height of a group of loads, each {iterm x y}, in um
proc load_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Loads are halved across their longer side until no group spans more than group_span.
set group_span 30.0
proc load_groups {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || [ord::dbu_to_microns [expr {$width + $height}]] <= $::group_span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]]
}

# Pin capacitance from the slow corner's Liberty, the first one read
proc input_cap {iterm} {
  set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  return [get_property $lib_pin capacitance]
}

proc add_buffer {master net x y loads} {
  incr ::buffers
  set buffer slew_buffer_$::buffers
  lappend ::edits [list buffer $buffer $master [$net getName] slew_net_$::buffers \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
  foreach load $loads {
    lappend ::edits [list load $buffer {*}$load]
  }
  return $buffer
}

# Edits
# Most of the load of every such net is its routed wire, which is long and resistive. A
# larger drive of the driver is tried first on the extracted wires, and the first that
# brings the net under slew_target at SS and FF and costs no setup at SS stays. Otherwise
# the wire is cut: each group of two or more loads beyond near_reach of the driver gets a
# buffer at its centre, and the driver a larger buffer in its place, or a buffer beside it
# that takes the rest of the net when it is a gate.
set slew_target 250.0
set near_reach 8.0
set edits {}
set buffers 0
set resized 0
dict for {net slew} $slew_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    puts "[$db_net getName]: [format %.0f $slew] ps, no cell drives it, left"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    puts "[$db_net getName]: [format %.0f $slew] ps, driver [$inst getName] is dont_touch, left"
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour

  set chosen ""
  set setup [worst_slack -max -corner SS]
  foreach larger [larger_drives $master] {
    $inst swapMaster $larger
    set new_slew [worst_slew $net]
    if {$new_slew <= $slew_target && [worst_slack -max -corner SS] >= min($setup, $setup_margin)} {
      set chosen $larger
      break
    }
  }
  if {$chosen ne ""} {
    lappend edits [list size [$inst getName] [$chosen getName]]
    incr resized
    puts "[$db_net getName]: [format %.0f $slew] ps, driver [$inst getName] [$master getName] becomes\
      [$chosen getName], [format %.0f $new_slew] ps"
    continue
  }
  $inst swapMaster $master

  set driver_at [centre [$inst getBBox]]
  set near {}
  set far {}
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {[distance_um $driver_at [list $x $y]] > $near_reach} {
      lappend far [list $iterm $x $y]
    } else {
      lappend near [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  set trunk_loads $near
  set notes {}
  if {[llength $far] > 0} {
    foreach group [load_groups $far] {
      if {[llength $group] == 1} {
        lappend trunk_loads [list [[[lindex $group 0 0] getInst] getName] [[[lindex $group 0 0] getMTerm] getName]]
        continue
      }
      set x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] [llength $group]]
      set y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] [llength $group]]
      # Pins and about 0.25 fF/um of wire among them
      set load_ff [expr {0.25 * [load_span $group]}]
      foreach load $group {
        set load_ff [expr {$load_ff + [input_cap [lindex $load 0]]}]
      }
      set buffer_master [buffer_for_load $flavour $load_ff]
      set pins [lmap load $group {list [[[lindex $load 0] getInst] getName] [[[lindex $load 0] getMTerm] getName]}]
      set buffer [add_buffer $buffer_master $db_net $x $y $pins]
      lappend trunk_loads [list $buffer A]
      lappend notes "$buffer $buffer_master for [llength $group]"
    }
  }

  if {[regexp {^BUFx} [$master getName]]} {
    if {![regexp {^BUFx(12f|16f)_} [$master getName]]} {
      lappend edits [list size [$inst getName] BUFx12f_ASAP7_75t_$flavour]
      incr resized
      lappend notes "driver to BUFx12f_ASAP7_75t_$flavour"
    }
  } else {
    set box [$inst getBBox]
    set buffer [add_buffer BUFx8_ASAP7_75t_$flavour $db_net [$box xMax] [$box yMin] $trunk_loads]
    lappend notes "$buffer BUFx8_ASAP7_75t_$flavour beside the driver"
  }
  puts "[$db_net getName]: [format %.0f $slew] ps, driver [$inst getName] [$master getName],\
    [llength $far] of [expr {[llength $far] + [llength $near]}] loads far: [join $notes {, }]"
}

set fh [open $out/6_3_resize.txt w]
foreach edit $edits {
  puts $fh [join $edit " "]
}
close $fh

set after_setup [format %.1f [worst_slack -max -corner SS]]
stage_summary resize "[dict size $slew_nets] nets near or over the slew limit, $resized drivers resized,\
  $buffers buffers to add, setup WNS $after_setup ps (SS) with the sizes on the old wires"
