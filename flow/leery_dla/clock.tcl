# Top clock: our own trunk and H-tree from the southwest corner to the eight lane clock
# pins, and two taps at the spine's centre for the top's own sinks, one for the registers
# and one for the clock gates. Each tap is delayed to the lanes' mean register arrival.

set dbu [$block getDbUnitsPerMicron]

# The tree routes on M5 to M7, mostly on M6 and M7.
set_wire_rc -clock -layer M6

# Net that a clock port drives, through the port buffer if there is one
proc clock_source_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# A clock buffer placed by hand and kept from repair, whose output net routes wide
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Sinks of the core clock: the eight lane clock pins, the top's registers and its clock gates
set root_net [clock_source_net core_clk]
set lane_pins {}
set register_sinks {}
set gate_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "dla_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> lane]} {
    dict set lane_pins $lane $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
  $iterm disconnect
}
if {[dict size $lane_pins] != 8} {
  fail "found [dict size $lane_pins] lane clock pins on [$root_net getName], expected 8"
}
puts "core clock sinks: [dict size $lane_pins] lane pins, [llength $register_sinks] registers, [llength $gate_sinks] clock gates"

# Trunk from the pin east along the south channel, north up the channel between the second
# and third lane columns, and along the spine's middle line to the point midway between the
# outer lane columns. It keeps out of the ingress register zone at the spine's west end,
# where global routing detoured a trunk net that ran through it (166 ps of wire). The first
# buffer stands at the pin, so that the port's driver sees a short net, and a repeater
# follows every trunk_step um. The trunk's nets route at twice the spacing.
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $lane_pins $column] getBBox]
  lappend columns [expr {[$box xCenter] / double($dbu)}]
}
set pair_x [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set centre_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
set south_y [expr {$channel_y / 2}]
set channel_centre_x [expr {2 * ($lane_width + $channel_x) + $channel_x / 2}]
set corners [list [list $pin_x 1.0] [list $pin_x $south_y] [list $channel_centre_x $south_y] \
  [list $channel_centre_x $spine_y] [list $centre_x $spine_y]]

# Repeaters stand at equal steps along that path.
set legs {}
set length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend legs [list $from $to $leg]
  set length [expr {$length + $leg}]
}
set steps [expr {int(ceil($length / $trunk_step))}]
set points [list [lindex $corners 0]]
for {set step 1} {$step <= $steps} {incr step} {
  set distance [expr {$length * $step / $steps}]
  foreach leg $legs {
    lassign $leg from to leg_length
    if {$distance <= $leg_length || $leg eq [lindex $legs end]} {
      set fraction [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 1.0}]
      lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
      break
    }
    set distance [expr {$distance - $leg_length}]
  }
}

set net $root_net
set index 0
foreach point $points {
  set net [clock_buffer clock_trunk_$index $trunk_buffer {*}$point $net]
  incr index
}
set centre_net $net

# H-tree along the spine: the centre's buffer drives a buffer midway between each pair of
# lane columns, about 147 um away, which drives one buffer per column on the spine's middle
# line, which drives the lower lane and the mirrored upper lane. The column buffers stay
# because each lane clock pin loads its net with 18 fF: a pair buffer that drove its four
# lane pins over 94 um of wire reached them 54 ps later than with them. A half-way
# repeater between the centre and each pair is left out, which gained 5 ps.
foreach side {0 1} {
  set net_pair [clock_buffer clock_htree_pair_$side $trunk_buffer [lindex $pair_x $side] $spine_y $centre_net]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set net_column [clock_buffer clock_htree_column_$column $leaf_buffer [lindex $columns $column] $spine_y $net_pair]
    [dict get $lane_pins $column] connect $net_column
    [dict get $lane_pins [expr {$column + 4}]] connect $net_column
  }
}

# Taps for the top's sinks. Most of the top's registers stand at the two ends of the spine,
# at the stream ports, so each half of the die gets its own taps, on the H-tree's pair net
# of that half. The tree builder puts clock gates on a tree of their own and does not
# balance it with the registers', so the gates get taps of their own too. Each tap is later
# delayed to the lanes' mean on its own. The pair nets come late enough that few delay
# buffers are needed: a long chain of small buffers scales from SS to FF unlike the wires of
# the trunk, and a tap fed early from the trunk missed hold at FF by 71 ps.
set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_htree_pair_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend feeds [list [[$inst findITerm Y] getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

proc sink_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double($::dbu)}]
    set y [expr {$y + $inst_y / double($::dbu)}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc nearest_feed {x y} {
  set best ""
  set best_distance 1e9
  foreach feed $::feeds {
    lassign $feed net feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set taps {}
foreach {kind sinks} [list register $register_sinks gate $gate_sinks] {
  set halves {west {} east {}}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend halves [expr {$x / double($dbu) < $centre_x ? "west" : "east"}] $iterm
  }
  dict for {half iterms} $halves {
    if {[llength $iterms] == 0} {
      continue
    }
    lassign [sink_centre $iterms] x y
    set feed [nearest_feed $x $y]
    lassign [lsearch -exact -inline -index 0 $feeds $feed] - feed_x feed_y
    set name clock_${half}_${kind}_tap
    set tap [clock_buffer $name $leaf_buffer $feed_x [expr {$feed_y + 2.0}] $feed]
    foreach iterm $iterms {
      $iterm connect $tap
    }
    lappend taps $name
    puts [format "%s: %d sinks about (%.0f, %.0f) um, fed from %s" $name [llength $iterms] $x $y [$feed getName]]
  }
}

# Fabric clock feed
# fabric_clk enters at the south edge under lane 0, and the tree builder put its root
# buffer in the spine, so that the port's net ran about 160 um up over lane 0, where no
# cell can stand, and read 339 ps of slew at the root buffer's input at SS in run 33
# (limit 320 ps). A buffer at the pin and repeaters along the south channel and up the
# channel east of lane 0, at most trunk_step apart, feed the tree instead. They are kept
# from repair like the trunk, and the tree builder starts from the last one's net.
set fabric_source [clock_source_net fabric_clk]
set fabric_loads [lmap iterm [$fabric_source getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
foreach iterm $fabric_loads {
  $iterm disconnect
}
set fabric_pin_box [[$block findBTerm fabric_clk] getBBox]
set fabric_pin_x [expr {[$fabric_pin_box xCenter] / double($dbu)}]
set lane0_box [[[dict get $lane_pins 0] getInst] getBBox]
set lane1_box [[[dict get $lane_pins 1] getInst] getBBox]
set fabric_channel_x [expr {([$lane0_box xMax] + [$lane1_box xMin]) / 2.0 / $dbu}]
set fabric_corners [list [list $fabric_pin_x 1.0] [list $fabric_pin_x $south_y] [list $fabric_channel_x $south_y] \
  [list $fabric_channel_x $spine_y]]
set fabric_legs {}
set fabric_length 0.0
foreach from [lrange $fabric_corners 0 end-1] to [lrange $fabric_corners 1 end] {
  set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend fabric_legs [list $from $to $leg]
  set fabric_length [expr {$fabric_length + $leg}]
}
set fabric_steps [expr {int(ceil($fabric_length / $trunk_step))}]
set fabric_points [list [lindex $fabric_corners 0]]
for {set step 1} {$step <= $fabric_steps} {incr step} {
  set distance [expr {$fabric_length * $step / $fabric_steps}]
  foreach leg $fabric_legs {
    lassign $leg from to leg_length
    if {$distance <= $leg_length || $leg eq [lindex $fabric_legs end]} {
      set fraction [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 1.0}]
      lappend fabric_points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
      break
    }
    set distance [expr {$distance - $leg_length}]
  }
}
set net $fabric_source
set index 0
foreach point $fabric_points {
  set net [clock_buffer clock_fabric_feed_$index $trunk_buffer {*}$point $net]
  incr index
}
foreach iterm $fabric_loads {
  $iterm connect $net
}
set fabric_tree_net $net
puts [format "fabric clock feed: %d buffers over %.1f um, to (%.1f, %.1f) um" [llength $fabric_points] $fabric_length \
  {*}[lindex $fabric_points end]]

# Supplies are connected first, since a cell kept from repair takes no global connection.
global_connect

# The trunk and H-tree are kept from repair. The tree builder balances the taps by delay
# buffers in front of them, so the nets that feed taps stay open until it has run.
set feed_nets [lmap name $taps {[[[$block findInst $name] findITerm A] getNet] getName}]
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|htree)_} [$inst getName]]} {
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    if {[$net getName] ni $feed_nets} {
      $net setDoNotTouch 1
    }
  }
  # The fabric feed's last net is the tree builder's root and stays open to it.
  if {[regexp {^clock_fabric_feed_} [$inst getName]]} {
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    if {$net ne $fabric_tree_net} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      $net setDoNotTouch 1
    }
  }
}

set tree_nets [concat [lmap name $taps {[[[$block findInst $name] findITerm Y] getNet] getName}] \
  [list [$fabric_tree_net getName]]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
foreach name $tree_nets {
  if {[llength [get_nets -quiet $name]] != 1} {
    fail "tree net $name is not found"
  }
}
# The timing graph is brought up to date, so that the tree builder finds the new nets
# among the clock's.
sta::worst_slack_cmd max

# The net names go in as one string, because the tree builder splits it at spaces and
# would keep the braces that a Tcl list puts round names with escaped brackets.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels

foreach name $feed_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Stray sinks
# The tree builder's clustering can leave a register far from the buffer that clocks it:
# in run 26 column_last_en_high[1] stood 84 um east of its leaf buffer, whose other loads
# were within 14 um, and in run 30 ahb_hreadyout stood 205 um from a fabric_clk buffer whose
# other registers were in the spine, with 312 ps of clock-pin slew at TT. A sink more than
# stray_reach from its buffer moves to the nearest buffer of the same level of the same
# tree, which the tree builder's names give (clkbuf_leaf_N_NET, or clkbuf_L_N__f_NET for
# the last level of a small tree), so that it keeps its depth, and which drives fewer than
# leaf_sink_limit registers. Without that bound, run 31 moved 59 fabric_clk registers onto
# one buffer and read 70.6 ps of clock-pin slew at TT. This runs before the leaf buffers
# move to their registers, and again after they are legalised.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc last_level_key {name} {
  if {[regexp {^clkbuf_leaf_\d+_(.*)$} $name -> tree]} {
    return "leaf $tree"
  }
  if {[regexp {^clkbuf_(\d+)_\d+__f_(.*)$} $name -> depth tree]} {
    return "$depth $tree"
  }
  return ""
}

proc move_strays {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set key [last_level_key [$inst getName]]
    if {$key ne ""} {
      lappend leaves [list $inst $key]
    }
  }
  # Register loads of each buffer, which a move may not take past leaf_sink_limit
  set counts [dict create]
  foreach entry $leaves {
    set leaf [lindex $entry 0]
    dict set counts $leaf [llength [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}
    }]]
  }
  set strays 0
  foreach entry $leaves {
    lassign $entry leaf key
    lassign [inst_centre $leaf] leaf_x leaf_y
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $::stray_reach} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other_entry $leaves {
        lassign $other_entry other other_key
        if {$other eq $leaf || $other_key ne $key || [dict get $counts $other] >= $::leaf_sink_limit} {
          continue
        }
        lassign [inst_centre $other] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        puts [format "stray sink %s: %.1f um from %s, no nearer buffer of its level" [[$iterm getInst] getName] $distance [$leaf getName]]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      dict incr counts $best
      dict incr counts $leaf -1
      incr strays
      puts [format "stray sink %s: %.1f um from %s, moved to %s at %.1f um" [[$iterm getInst] getName] $distance \
        [$leaf getName] [$best getName] $best_distance]
    }
  }
  puts "$strays stray sinks moved to a nearer buffer"
}

# Clones of a tap
# The tree builder gave clock_east_gate_tap a clone of its own for one of its gates, the
# egress data gate, fed straight from the H-tree's pair net and so ahead of the tap's
# delay buffers, which the balance below did not count. In run 33 the 1,024 registers
# behind that gate came 65 ps before the port registers' mean (port skew 64.7 ps against
# 50 ps), and the clone's 152 um branch on the pair net made lanes 3 and 7 36 ps later than
# lanes 2 and 6 (top share 348.8 ps). Each clone's loads move to the nearest last-level
# buffer of its tap's tree, at the depth of the tap's other gates, and the clone goes.
proc remove_tap_clones {} {
  set removed 0
  foreach inst [$::block getInsts] {
    if {![regexp {^clone_\d+_(clock_\w+_tap)$} [$inst getName] -> tap_name]} {
      continue
    }
    set tree [[[[$::block findInst $tap_name] findITerm Y] getNet] getName]
    set leaves {}
    foreach other [$::block getInsts] {
      set key [last_level_key [$other getName]]
      if {$key ne "" && [lindex $key end] eq $tree} {
        lappend leaves $other
      }
    }
    if {[llength $leaves] == 0} {
      fail "[$inst getName]: no last-level buffer of $tree to take its loads"
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      set best ""
      set best_distance 1e9
      foreach leaf $leaves {
        lassign [inst_centre $leaf] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "tap clone %s: %s moved to %s at %.1f um" [$inst getName] [[$iterm getInst] getName] \
        [$best getName] $best_distance]
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "$removed tap clones removed"
}

remove_tap_clones
move_strays

# Leaf buffers beside their registers
# The tree builder places a buffer at the middle of its loads' span, which for the fabric_clk
# registers along the south channel and in the spine lies over lane 0, and legalisation
# then pushed those buffers into the channel east of lane 0: in run 28 a leaf at (149.5,
# 50.5) um clocked registers up to 60 um west of it, with 132 ps of clock-pin slew at TT.
# A buffer that drives registers and stands more than leaf_reach from their centroid
# moves there, with the tree builder's dummy loads, unless the centroid lies on a lane.
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lane_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  set dummies {}
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    lappend loads $load
    if {[[$load getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [box_centre $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $loads])}]
  set centre_y [expr {round($sum_y / [llength $loads])}]
  lassign [box_centre $inst] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= $leaf_reach * $dbu} {
    continue
  }
  set on_lane 0
  foreach box $lane_boxes {
    if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
      set on_lane 1
    }
  }
  if {$on_lane} {
    continue
  }
  foreach cell [concat [list $inst] $dummies] {
    set box [$cell getBBox]
    $cell setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
  }
  incr moved_buffers
  puts [format "leaf %s moved %.1f um to its %d loads" [$inst getName] \
    [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}] [llength $loads]]
}
puts "$moved_buffers leaf buffers moved to their registers"
detailed_placement
move_strays

# Clock cells off the core's side bands
# The M5 straps stand every 5.4 um from the core's west edge, so the last one is 5 um short
# of the east edge, and the rows beyond it are fed through their rails alone. In run 39
# buffers and dummy loads of the egress data clock's tree stood there, beside lane 7, and
# VSS dropped 2.60% against 2.5%. Each clock buffer or dummy load whose centre lies beyond
# the outermost M5 strap on either side moves 2 um inside it, and legalisation follows.
set strap_min ""
set strap_max ""
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {$strap_min eq "" || [$box xMin] < $strap_min} {
        set strap_min [$box xMin]
      }
      if {$strap_max eq "" || [$box xMax] > $strap_max} {
        set strap_max [$box xMax]
      }
    }
  }
}
if {$strap_min eq ""} {
  fail "no M5 strap found for the side bands"
}
proc clock_cells_in_bands {strap_min strap_max} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $strap_min || $centre > $strap_max} {
      lappend found $inst
    }
  }
  return $found
}
set band_moves [clock_cells_in_bands $strap_min $strap_max]
foreach inst $band_moves {
  set box [$inst getBBox]
  if {[$box xMin] < $strap_min} {
    set x [expr {$strap_min + 2 * $dbu}]
  } else {
    set x [expr {$strap_max - 2 * $dbu - [$box getDX]}]
  }
  $inst setLocation $x [$box yMin]
}
if {[llength $band_moves] > 0} {
  detailed_placement
}
puts "[llength $band_moves] clock cells moved off the side bands,\
  [llength [clock_cells_in_bands $strap_min $strap_max]] left on them"

# Load of every buffer that drives registers, on legal positions
set fh [open $out/reports/cts_leaves.txt w]
puts $fh [format "%-60s %-22s %9s %9s" buffer master registers "reach um"]
set most 0
set over {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [inst_centre $inst] leaf_x leaf_y
  set registers 0
  set reach 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    incr registers
    lassign [inst_centre [$iterm getInst]] x y
    set reach [expr {max($reach, abs($x - $leaf_x) + abs($y - $leaf_y))}]
  }
  if {$registers == 0} {
    continue
  }
  puts $fh [format "%-60s %-22s %9d %9.1f" [$inst getName] [[$inst getMaster] getName] $registers $reach]
  set most [expr {max($most, $registers)}]
  if {$registers > $leaf_sink_limit} {
    lappend over [$inst getName]
  }
}
close $fh
puts "leaf buffers: at most $most registers each, [llength $over] over $leaf_sink_limit [lrange $over 0 4]"

# Lane mean register arrival: the clock pin's arrival plus the lane's own mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_inside [dict create]
set fh [open build/dla_lane/reports/clock_arrival.txt]
foreach {corner value} [read $fh] {
  dict set lane_inside $corner $value
}
close $fh

proc pin_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    error "no $corner clock arrival at [get_full_name $pin]: $arrivals"
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

proc lane_pin_arrival {corner} {
  global lane_pins
  sta::worst_slack_cmd max
  set sum 0.0
  dict for {lane iterm} $lane_pins {
    set sum [expr {$sum + [pin_arrival [get_pins [[$iterm getInst] getName]/core_clk] $corner]}]
  }
  return [expr {$sum / 8}]
}

# Mean arrival at the core clock registers behind one tap, found by walking each
# register's clock net back through buffers and gates to the tap
proc tap_mean {tap_name corner} {
  global block
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[string match clock_*_tap [$driver_inst getName]]} {
        set root [$driver_inst getName]
        break
      }
      set input [$driver_inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver_inst findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$root eq $tap_name} {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register behind $tap_name"
  }
  return [expr {$sum / $count}]
}

# Delay buffers go in front of each tap until its registers, at either corner, are within
# half a buffer of the lanes' mean. The taps' paths hold more small cells than the trunk and
# the lanes' trees, so they shrink more from SS to FF: matched at SS alone, the ingress
# registers came 58 ps after the mean at FF, and each stream input then took six hold buffers.
set targets [dict create]
foreach corner {SS FF} {
  dict set targets $corner [expr {[lane_pin_arrival $corner] + [dict get $lane_inside $corner]}]
}
foreach tap_name $taps {
  set tap [$block findInst $tap_name]
  lassign [$tap getLocation] tap_x tap_y
  for {set count 0} {$count < $max_delay_buffers} {incr count} {
    set reached 0
    foreach corner {SS FF} {
      set mean [tap_mean $tap_name $corner]
      set target [dict get $targets $corner]
      puts [format "%s registers %.1f ps, lane registers %.1f ps (%s)" $tap_name $mean $target $corner]
      if {$mean + [dict get $delay_buffer_ps $corner] / 2 >= $target} {
        set reached 1
      }
    }
    if {$reached} {
      break
    }
    # The feed net is kept from repair, so it is opened for the insertion alone.
    set feed_net [[$tap findITerm A] getNet]
    $feed_net setDoNotTouch 0
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$tap getName]/A] \
      -buffer_name ${tap_name}_delay_$count -net_name ${tap_name}_delay_net_$count
    $feed_net setDoNotTouch 1
    set tap [[lindex [lmap iterm [[[$tap findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    $tap setLocation $tap_x $tap_y
    estimate_parasitics -placement
  }
  if {$count == $max_delay_buffers} {
    fail "$tap_name stays more than half a buffer ahead of the lanes after $count delay buffers"
  }
}
foreach corner {SS FF} {
  puts [format "top share: lane clock pins at %.1f ps (%s), lane registers at %.1f ps, top registers at %.1f ps" \
    [lane_pin_arrival $corner] $corner [dict get $targets $corner] [mean_clock_arrival core_clk $corner]]
}

# Hold repair runs here as well, with a larger buffer allowance than the shared stage's, and
# with the kit's hold buffers (HB*xp67) free for it alone. An input's hold check at FF sets
# the early arrival at the reference register against the late arrival at the ingress
# register, with no common path to credit, so each of the 512 stream inputs needs 60 to
# 70 ps. In BUFx2 that took six cells a bit, 8,892 in all, and the crowd about the ingress
# zone made global routing detour those nets by hundreds of microns.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Scan inputs
# The first register of a chain can stand behind a gated tree, whose clock came later on
# extracted wires than on this stage's estimate: in run 30 scan_in[96] to its first
# register in the ingress zone missed hold at FF in shift mode by 2.2 ps. The core_clk scan
# inputs are padded here for 20 ps more than the margin. The later stages read the SDC
# again and keep the cells.
set scan_reference [at_mean_arrival core_clk]
set core_scan_inputs {}
for {set chain 0} {$chain < 115} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$scan_reference -min -20 [get_ports $core_scan_inputs]

# Bus inputs
# The AHB-Lite inputs, fabric_rst_n and scan_in[115] reach port registers at the south edge,
# whose clock comes up to 53 ps after the mean register that their budget counts from, and
# no common clock path is credited to them. fabric_rst_n to ahb_hreadyout passed at +1.7 ps
# at FF in run 31 alone and missed by 1.7 ps in flat timing, so these inputs are padded
# 15 ps, which keeps more than 5 ps for the flat analysis.
set fabric_reference [at_mean_arrival fabric_clk]
# scan_in[115] joins the list as the core scan inputs do above: written in braces, its
# escaped brackets matched no port in run 33 (STA-0366), and it went unpadded.
set fabric_input_names {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* \
  ahb_hready fabric_rst_n}
lappend fabric_input_names "scan_in\[115\]"
set fabric_inputs [get_ports $fabric_input_names]
set_input_delay {*}$fabric_reference -min -15 $fabric_inputs

unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50 -verbose
set_dont_use $hold_delay_cells
