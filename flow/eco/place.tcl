# ECO placement: the patch's new cells beside their logic, every other cell where it stands
source flow/common.tcl
source flow/eco/lane_views.tcl

set ::clock_tree_built 1
# A start net that the patch gives this many loads or more feeds them through a new buffer.
set eco_buffer_loads 4
open_checkpoint $out/eco_1_cones.odb SS
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $out/reports

# The final stage fills the rows again.
remove_fillers

set start_locations [dict create]
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start_locations $inst [$inst getLocation]
  } else {
    lappend new_cells $inst
  }
}

# Start points
# Each new cell goes to the mean of the cells on its signal nets, skipping the clock, the
# scan enable and nets of more than 16 pins, which would pull it to the middle of the die.
# A cell whose nets are all larger (revision 2's OR of two decodes of 22 and 26 pins, with
# 17 loads) takes nets of up to 64 pins. A few passes settle chains of new cells.
proc neighbour_centres {inst {max_pins 16}} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > $max_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ([$neighbour isPlaced] || [info exists ::start_point($neighbour)])} {
        lappend points [neighbour_centre $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc neighbour_centre {inst} {
  if {[info exists ::start_point($inst)]} {
    return $::start_point($inst)
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start nets that the patch loads
# A start cell keeps its size, and repair may not rebuffer a net that reaches one, so a start
# net that the patch gives several loads feeds them from a new cell, which repair may size and
# whose net it may rebuffer: a copy of a driving gate, which costs no stage, or a buffer after
# a driving flop or after a spare that the patch uses, whose loads are all new. Revision 2's held and pending words read report_send's decode from 17 new
# cells: the start AND5 and NOR2 that drive it reached 697 and 644 ps of slew at SS.
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}
# A start net that gains a pin loses its wire, so that the route stage routes it again; the
# nets that the cone copy changed have lost theirs already.
proc strip {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
proc add_load_driver {net driver new_loads start_loads} {
  global block buffer_master load_drivers new_cells new_set
  # An earlier revision's load drivers keep their names, so the index starts past them.
  set index [llength $load_drivers]
  while {[$block findNet eco_load_net_$index] ne "NULL" || [$block findInst eco_load_copy_$index] ne "NULL"
         || [$block findInst eco_load_buffer_$index] ne "NULL"} {
    incr index
  }
  set source [$driver getInst]
  set outputs [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set load_net [odb::dbNet_create $block eco_load_net_$index]
  if {$start_loads > 0 && [llength $outputs] == 1 && ![string match *DFF* [[$source getMaster] getName]] \
      && ![string match SDF* [[$source getMaster] getName]]} {
    set cell [odb::dbInst_create $block [$source getMaster] eco_load_copy_$index]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        strip [$iterm getNet]
      }
    }
    [$cell findITerm [[$driver getMTerm] getName]] connect $load_net
  } else {
    set cell [odb::dbInst_create $block $buffer_master eco_load_buffer_$index]
    [$cell findITerm A] connect $net
    strip $net
    [$cell findITerm Y] connect $load_net
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  lappend load_drivers [list $cell $load_net $source]
  lappend new_cells $cell
  dict set new_set $cell 1
  puts "load driver [$cell getName] ([[$cell getMaster] getName]): [llength $new_loads] new loads of [$net getName],\
    driven by [$source getName]"
  return $cell
}

set load_drivers {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set new_loads {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [dict exists $new_set $inst]} {
      lappend new_loads $iterm
    } elseif {[$iterm isInputSignal]} {
      incr start_loads
    }
  }
  if {$driver eq "" || [llength $new_loads] < $eco_buffer_loads} {
    continue
  }
  # A new driver's net is held through repair only when it reaches a start cell, as revision
  # 2's new INVx1 did through two spares that the patch uses; its new loads then go to a copy.
  if {[dict exists $new_set [$driver getInst]] && $start_loads == 0} {
    continue
  }
  add_load_driver $net $driver $new_loads $start_loads
}

proc start_points {cells} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set points [neighbour_centres $inst]
      if {[llength $points] == 0} {
        set points [neighbour_centres $inst 64]
      }
      if {[llength $points] == 0} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set ::start_point($inst) [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
}
start_points $new_cells

# New flops near a leaf buffer of their clock
# A new flop joins the nearest leaf buffer of its clock, and one that starts farther than
# 20 um from every such buffer starts 20 um from the nearest, towards its logic, whose start
# points are then worked out again. In revision 2's build without this step, LANE_FLAGS
# flops stood up to 156 um from their fabric_clk leaf buffer and held-word flops up to 98 um
# from theirs; the leaf wire delayed their clock by up to 38 ps at FF, and three paths into
# them missed hold by up to 12.4 ps after routing.
set leaves_procs_only 1
source flow/eco/leaves.tcl
set leaves_procs_only 0
set flop_reach [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
set drawn_flops {}
foreach flop $new_flops {
  set root [[$flop findITerm CLK] getNet]
  if {![info exists ::start_point($flop)] || $root eq "NULL"} {
    continue
  }
  set best ""
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre [$driver getInst]] $::start_point($flop)]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [$driver getInst]]
    }
  }
  if {$best eq "" || [lindex $best 0] <= $flop_reach} {
    continue
  }
  lassign $best gap buffer
  lassign [centre $buffer] buffer_x buffer_y
  lassign $::start_point($flop) flop_x flop_y
  set share [expr {double($flop_reach) / $gap}]
  set ::start_point($flop) [list [expr {round($buffer_x + ($flop_x - $buffer_x) * $share)}] \
    [expr {round($buffer_y + ($flop_y - $buffer_y) * $share)}]]
  lappend drawn_flops $flop
  puts "new flop [$flop getName] starts 20 um from leaf buffer [$buffer getName],\
    [format %.1f [ord::dbu_to_microns $gap]] um from its start point"
}
if {[llength $drawn_flops] > 0} {
  start_points [lmap inst $new_cells {expr {$inst in $new_flops ? [continue] : $inst}}]
}
# A load driver stands beside its source, so that the held net that feeds it gains only a
# short stub, and its own net, whose loads are all new, is left to repair. Among its loads,
# revision 2's copies drew their start nets out to 0.48 ns of slew at SS behind flops' QN.
foreach load_driver $load_drivers {
  lassign $load_driver buffer load_net source
  if {[info exists ::start_point($source)]} {
    set ::start_point($buffer) $::start_point($source)
  } else {
    set ::start_point($buffer) [centre $source]
  }
}
foreach inst $new_cells {
  if {![info exists ::start_point($inst)]} {
    fail "new cell [$inst getName] has no placed neighbour"
    continue
  }
  lassign $::start_point($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalisation with the start cells locked
set locked {}
dict for {inst location} $start_locations {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# New flops onto their clock leaves, so that repair times them as they will be clocked. On
# the clock root, revision 2's flops read 500 ps early and repair saw -817 ps.
source flow/eco/leaves.tcl

# New loads onto the best copy of their start net
# A new load more than 30 um from every start pin of its start net reads another copy of that
# signal in the net's buffer tree: the one with the earliest arrival at the load, taken as the
# arrival at the copy's nearest start pin on the placement estimate and a hop from there, as the
# cone copy estimates it. A copy farther than 110 um is taken only when none is nearer, since
# its wire would pass the slew limit. The nearest copy can hang at the end of a long buffer
# chain, and one read from far off can run round a lane when routed.
proc buffer_tree {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}
# Start pin of a net nearest to a cell, as {distance iterm}
proc nearest_pin {net inst} {
  set best [list 1e12 ""]
  foreach iterm [$net getITerms] {
    if {[dict exists $::new_set [$iterm getInst]]} {
      continue
    }
    set gap [distance [centre $inst] [centre [$iterm getInst]]]
    if {$gap < [lindex $best 0]} {
      set best [list $gap $iterm]
    }
  }
  return $best
}
proc pin_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no timing pin for [$iterm getName]"
    return 0.0
  }
  set arrival 0.0
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $arrival} {
      set arrival $value
    }
  }
  return $arrival
}
# Same wire model as the cone copy's
proc hop {gap} {
  set length [ord::dbu_to_microns $gap]
  return [expr {0.43 * $length + 0.0015 * $length * $length}]
}
estimate_parasitics -placement
set copy_reach [expr {30.0 * [$block getDbUnitsPerMicron]}]
set tree_reach [expr {110.0 * [$block getDbUnitsPerMicron]}]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
        || [dict exists $new_set [[$net getFirstOutput] getInst]] || [lindex [nearest_pin $net $inst] 0] <= $copy_reach} {
      continue
    }
    set within {}
    set beyond {}
    foreach copy [buffer_tree $net] {
      if {[$copy getFirstOutput] eq "NULL"} {
        continue
      }
      lassign [nearest_pin $copy $inst] gap tap
      if {$tap eq ""} {
        continue
      }
      if {$gap <= $tree_reach} {
        lappend within [list [expr {[pin_arrival $tap] + [hop $gap]}] $copy]
      } else {
        lappend beyond [list $gap $copy]
      }
    }
    set best $net
    if {[llength $within] > 0} {
      set best [lindex [lsort -real -index 0 $within] 0 1]
    } elseif {[llength $beyond] > 0} {
      set best [lindex [lsort -real -index 0 $beyond] 0 1]
    }
    if {$best ne $net} {
      puts "copy by arrival: [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to [$best getName]"
      strip $net
      strip $best
      $iterm disconnect
      $iterm connect $best
    }
  }
}

# Repeaters for moved start pins
# A start cell's input that the cone copy moved onto a net whose start pins all stand more
# than 30 um away is driven from no nearer point, and repair may not rebuffer that net. Pins
# of one net within 110 um of each other read it through one new repeater, placed three
# quarters of the way from a copy's driver to them, when the placement estimate gives them an
# arrival at least a stage (25 ps) earlier than now. Each copy in the net's buffer tree whose
# driver stands within 440 um is tried, and a copy whose wires pass 272 ps of slew is not
# taken. In this way a lane's reset that the cone copy moves onto a register at the far end
# of the spine is not left at the end of that register's chain of spine buffers.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}
proc pin_slew {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}
proc group_timing {iterms repeater} {
  estimate_parasitics -placement
  set arrival 0.0
  set slew 0.0
  foreach iterm [concat $iterms [list [$repeater findITerm A]]] {
    set arrival [expr {max($arrival, [pin_arrival $iterm])}]
    set slew [expr {max($slew, [pin_slew $iterm])}]
  }
  return [list $arrival $slew]
}
set moved_groups {}
set moved_file $out/reports/eco_moved_pins.txt
if {![file exists $moved_file]} {
  fail "$moved_file is missing"
} else {
  set fh [open $moved_file]
  set moved_lines [split [string trim [read $fh]] \n]
  close $fh
  foreach line $moved_lines {
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      fail "moved pin $inst_name/$pin_name is not in the database"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
        || [dict exists $new_set [[$net getFirstOutput] getInst]]} {
      continue
    }
    set point [pin_point $iterm]
    set gap 1e12
    foreach other [$net getITerms] {
      if {$other ne $iterm && ![dict exists $new_set [$other getInst]]} {
        set gap [expr {min($gap, [distance $point [pin_point $other]])}]
      }
    }
    if {$gap <= $copy_reach} {
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $moved_groups]} {incr index} {
      lassign [lindex $moved_groups $index] group_net group_iterms
      if {$group_net eq $net && [distance $point [pin_point [lindex $group_iterms 0]]] <= $tree_reach} {
        lset moved_groups $index 1 [concat $group_iterms [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend moved_groups [list $net [list $iterm]]
    }
  }
}
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# Repeaters carry their revision's name, so that a later revision's are never taken for them.
set repeater_prefix [file tail [file dirname [file normalize $out]]]_eco_repeater
set slew_limit [expr {0.85 * 320.0}]
set repeaters 0
foreach group $moved_groups {
  lassign $group net iterms
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  estimate_parasitics -placement
  set now [tcl::mathfunc::max {*}[lmap iterm $iterms {pin_arrival $iterm}]]
  set index $repeaters
  while {[$block findInst ${repeater_prefix}_$index] ne "NULL" || [$block findNet ${repeater_prefix}_net_$index] ne "NULL"} {
    incr index
  }
  set repeater [odb::dbInst_create $block $repeater_master ${repeater_prefix}_$index]
  set repeater_net [odb::dbNet_create $block ${repeater_prefix}_net_$index]
  [$repeater findITerm Y] connect $repeater_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $repeater_net
  }
  set best ""
  foreach copy [buffer_tree $net] {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [centre [$driver getInst]]
    if {[distance $source $target] > 4 * $tree_reach} {
      continue
    }
    set x [expr {round([lindex $source 0] + 0.75 * ([lindex $target 0] - [lindex $source 0]))}]
    set y [expr {round([lindex $source 1] + 0.75 * ([lindex $target 1] - [lindex $source 1]))}]
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect $copy
    $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    lassign [group_timing $iterms $repeater] arrival slew
    puts "repeater trial: [llength $iterms] pins of [$net getName] from [$copy getName] at\
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]: arrival [format %.1f $arrival] ps, slew [format %.1f $slew] ps"
    if {$slew <= $slew_limit && ($best eq "" || $arrival < [lindex $best 0])} {
      set best [list $arrival $copy $x $y]
    }
  }
  [$repeater findITerm A] disconnect
  if {$best ne "" && [lindex $best 0] <= $now - 25.0} {
    lassign $best arrival copy x y
    [$repeater findITerm A] connect $copy
    strip $net
    strip $copy
    $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    lappend new_cells $repeater
    dict set new_set $repeater 1
    set ::start_point($repeater) [list $x $y]
    incr repeaters
    puts "repeater [$repeater getName]: [llength $iterms] pins of [$net getName] read [$copy getName],\
      [format %.1f $arrival] ps against [format %.1f $now] ps on the placement estimate"
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
    puts "no repeater: [llength $iterms] pins of [$net getName] at [format %.1f $now] ps, best trial\
      [expr {$best eq "" ? "none within the slew limit" : [format %.1f [lindex $best 0]]}]"
  }
}
if {$repeaters > 0} {
  set locked {}
  dict for {inst location} $start_locations {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Slew is judged from here on with 15% of the kit's 320 ps limit in hand, as the top's
# global-route repair keeps it, because routed slews come out above the placement estimate
# that repair works to.
set_max_transition [expr {0.85 * 320.0}] [current_design]

# Held start nets that their new loads draw out past the slew limit
# A start net keeps its driver and its net is held through repair, so one that the placed
# patch takes over the slew limit on the estimate feeds its new loads from a load driver
# beside its source too. In revision 2, _24757_ and _24758_ each gained one far new load
# and read 0.45 and 0.36 ns at SS.
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set far_nets [dict create]
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
    continue
  }
  set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
    continue
  }
  set net [$db_pin getNet]
  if {[dict exists $far_nets $net] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # A clock net is the tree's, not the patch's.
  if {[lsearch -exact [lmap iterm [$net getITerms] {[$iterm getMTerm] getSigType}] CLOCK] >= 0} {
    continue
  }
  set driver ""
  set new_loads {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [dict exists $new_set [$iterm getInst]]} {
      lappend new_loads $iterm
    } elseif {[$iterm isInputSignal]} {
      incr start_loads
    }
  }
  if {$driver eq "" || [dict exists $new_set [$driver getInst]] || [llength $new_loads] == 0} {
    continue
  }
  dict set far_nets $net [list $driver $new_loads $start_loads]
}
if {[dict size $far_nets] > 0} {
  dict for {net entry} $far_nets {
    lassign $entry driver new_loads start_loads
    set cell [add_load_driver $net $driver $new_loads $start_loads]
    set ::start_point($cell) [centre [$driver getInst]]
    lassign $::start_point($cell) x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
  set locked {}
  dict for {inst location} $start_locations {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Timing of the new cells
# The patch's cells come as synthesis mapped them, weak and unbuffered, where repair had
# sized the logic they replace. Repair on the placement estimate may size and buffer them
# only: every start cell, and every net that reaches one, is dont_touch meanwhile, and new
# buffers are legalised with the start cells locked again. SLVT is open to them, as the
# base's post-route swaps open it to late paths.
estimate_parasitics -placement

set before_setup [worst_slack -max]
# A patch made of spares alone has no new cell to size, and repair would only reach for the
# locked start cells' nets (ODB-0370).
set repaired {}
if {[llength $new_cells] > 0} {
  set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
  set held [lmap inst [dict keys $start_locations] {
    expr {[$inst isDoNotTouch] ? [continue] : $inst}
  }]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  # So is every net that reaches a start cell, which rebuffering would take apart (ODB-0370).
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $start_locations [$iterm getInst]]} {
        lappend held_nets $net
        break
      }
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  # Slew, capacitance and fanout of the new nets first: revision 2's new INVx1 drove 16
  # loads at 0.97 ns of slew at SS, which setup repair left, since its paths had slack.
  repair_design -verbose
  # Pin swaps reach into the locked start cells (ODB-0370).
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set repaired [lmap inst [$block getInsts] {expr {[dict exists $start_locations $inst] ? [continue] : $inst}}]
  dict for {inst location} $start_locations {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
estimate_parasitics -placement
set after_setup [worst_slack -max]

set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
check_supplies

# Cells moved against the start, without fill and taps
set moved 0
set counted 0
dict for {inst location} $start_locations {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr counted
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "moved: [$inst getName] from $location to [$inst getLocation]"
  }
}
set fh [open $reports/eco_place.txt w]
puts $fh "new cells [llength $new_cells], [expr {[llength $repaired] - [llength $new_cells]}] buffers from repair,\
  start cells moved $moved of $counted"
puts $fh "setup WNS on the placement estimate (SS): [format %.1f $before_setup] ps before repair,\
  [format %.1f $after_setup] ps after"
foreach inst $new_cells {
  set distance [expr {abs([lindex [$inst getLocation] 0] - [lindex $::start_point($inst) 0])
    + abs([lindex [$inst getLocation] 1] - [lindex $::start_point($inst) 1])}]
  puts $fh "[$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}],\
    [format %.2f [ord::dbu_to_microns $distance]] um from its start point"
}
close $fh
if {$moved > 0.01 * $counted} {
  fail "$moved start cells moved, more than 1% of $counted"
}

write_db $out/eco_2_place.odb
stage_summary eco_place "[llength $repaired] new cells placed ([expr {[llength $repaired] - [llength $new_cells]}] from repair),\
  $moved of $counted start cells moved, setup WNS [format %.0f $before_setup] ps before repair and\
  [format %.0f $after_setup] ps after on the placement estimate (SS)"
