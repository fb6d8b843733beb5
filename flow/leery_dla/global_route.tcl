# Repeaters for wires that cross a lane
# No cell can stand over a lane, so repair leaves a wire that runs from the south channel
# to the spine over a lane unbuffered for the lane's whole height, 135 um of thin M7. In
# run 31 such wires read up to 466 ps of slew at SS against 320 ps. Each driver-to-load
# span that runs more than crossing_reach up or down a lane row, unless both ends stand in
# one channel of that row, moves into the row's channel nearest both ends, through a chain
# of repeaters at most crossing_step apart over that height.

set dbu [$block getDbUnitsPerMicron]

proc point_um {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Lane rows, each with the x spans of its channels
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
      [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set row_channels [dict create]
dict for {row spans} $rows {
  set channels {}
  set edge $core_left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {$left - $edge > 2.0} {
      lappend channels [list $edge $left]
    }
    set edge $right
  }
  if {$core_right - $edge > 2.0} {
    lappend channels [list $edge $core_right]
  }
  dict set row_channels $row $channels
}

proc channel_of {x channels} {
  set index 0
  foreach channel $channels {
    if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
      return $index
    }
    incr index
  }
  return -1
}

# Crossing groups: net, row and the loads on the far side of that row from the driver
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [point_um $driver] driver_x driver_y
  dict for {row channels} $row_channels {
    lassign $row bottom top
    set driver_channel [channel_of $driver_x $channels]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [point_um $iterm] x y
      set low [expr {max(min($y, $driver_y), $bottom)}]
      set high [expr {min(max($y, $driver_y), $top)}]
      set straight [expr {$driver_channel >= 0 && [channel_of $x $channels] == $driver_channel}]
      if {$high - $low > $crossing_reach && !$straight} {
        lappend far $iterm
      }
    }
    # Far loads more than crossing_step apart in x take chains of their own, in the
    # channel nearest each group, so that no chain ends on a wire along the spine.
    set group {}
    set group_x 0.0
    foreach entry [lsort -real -index 1 [lmap iterm $far {list $iterm [lindex [point_um $iterm] 0]}]] {
      lassign $entry iterm x
      if {[llength $group] && $x - $group_x > $crossing_step} {
        lappend groups [list $net $row $group]
        set group {}
      }
      if {[llength $group] == 0} {
        set group_x $x
      }
      lappend group $iterm
    }
    if {[llength $group]} {
      lappend groups [list $net $row $group]
    }
  }
}
puts "[llength $groups] load groups cross a lane row away from its channels"

if {[llength $groups]} {
  proc net_slew {net} {
    set worst 0.0
    tee -quiet -variable report [list report_check_types -max_slew -corner SS -net [$net getName]]
    foreach {line slew} [regexp -all -line -inline {^\S+\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \(} $report] {
      set worst [expr {max($worst, $slew)}]
    }
    return $worst
  }
  set before [dict create]
  foreach group $groups {
    set net [lindex $group 0]
    dict set before [$net getName] [net_slew $net]
  }

  global_route -start_incremental
  set master [[ord::get_db] findMaster $crossing_buffer]
  set width [$master getWidth]
  set repeaters 0
  set touched {}
  foreach group $groups {
    lassign $group net row far
    lassign $row bottom top
    lassign [point_um [$net getFirstOutput]] driver_x driver_y
    set load_x 0.0
    foreach iterm $far {
      set load_x [expr {$load_x + [lindex [point_um $iterm] 0] / [llength $far]}]
    }

    # Channel with the shortest way round
    set best ""
    set best_length 1e9
    foreach channel [dict get $row_channels $row] {
      set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      set length [expr {abs($driver_x - $x) + abs($load_x - $x)}]
      if {$length < $best_length} {
        set best $x
        set best_length $length
      }
    }

    # Repeaters from the load end of the span to the driver end, inside the row
    set low $top
    set high $bottom
    foreach iterm $far {
      set y [lindex [point_um $iterm] 1]
      set low [expr {max($bottom, min($low, $y, $driver_y))}]
      set high [expr {min($top, max($high, $y, $driver_y))}]
    }
    set driver_north [expr {$driver_y > ($low + $high) / 2}]
    set first [expr {$driver_north ? $low + 2.0 : $high - 2.0}]
    set last [expr {$driver_north ? $high - 2.0 : $low + 2.0}]
    set count [expr {int(ceil(abs($last - $first) / $crossing_step)) + 1}]
    set loads $far
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {$first + ($last - $first) * $index / ($count - 1)}]
      incr repeaters
      set name crossing_repeater_$repeaters
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($best * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set loads [list [$inst findITerm A]]
      lappend touched $output
    }
    lappend touched $net
    puts [format "crossing %s: driver at (%.1f, %.1f) um, %d loads about x %.1f um, row %.1f to %.1f um, %d repeaters in the channel at x %.1f um" \
      [$net getName] $driver_x $driver_y [llength $far] $load_x $bottom $top $count $best]
  }

  # The chains' last spans can still be long where a lane's pin stands far along the spine
  # from the channel, so the new nets are repaired like the rest, with 20 ps to spare. The
  # new nets have no global route yet, so the repair reads placement parasitics (on global
  # routing parasitics it stops with EST-0104).
  estimate_parasitics -placement
  repair_design -slew_margin 20
  # That repair cost 20 ps of hold at FF on short scan paths in the east spine, which the
  # hold repair then takes back.
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_crossings.rpt
  estimate_parasitics -global_routing

  foreach group $groups {
    set net [lindex $group 0]
    set chain_slew [net_slew $net]
    puts [format "crossing %s: worst slew at SS %.1f ps before, %.1f ps on its first span after" \
      [$net getName] [dict get $before [$net getName]] $chain_slew]
  }
  set worst_chain 0.0
  foreach net $touched {
    set worst_chain [expr {max($worst_chain, [net_slew $net])}]
  }
  puts [format "%d repeaters on %d crossing wires, worst slew on their nets %.1f ps at SS" $repeaters [llength $groups] $worst_chain]
}

# Slew with a margin on the global routes
# A wire that runs along a lane row over a lane, such as place11261 to place11260 in run 33
# (148 um at y 127 um over lane 2, BUFx3), passes the shared stage's repair on the global
# route and then read 336.5 ps at SS after detailed routing (limit 320 ps). Every net now
# has a global route, so repair reads its parasitics and keeps 15% of the limit in hand; the
# hold repair after it takes back what the new cells cost.
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
estimate_parasitics -global_routing
puts [format "slew on the global routes: %d violations left, setup WNS %.1f ps (SS), hold WNS %.1f ps (FF)" \
  [sta::max_slew_violation_count] [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
