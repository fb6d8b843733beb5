# Top clock: our own trunk and H-tree from the southwest corner to the lane clock pins, and
# a stock tree for the top's registers from a tap at the spine's centre, delayed there to
# the lanes' mean register arrival

set dbu [$block getDbUnitsPerMicron]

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

# A clock buffer placed by hand and kept from repair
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

# Sinks of the core clock: the eight lane clock pins and the top's own registers and gates
set root_net [clock_source_net core_clk]
set lane_pins {}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dla_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> lane]} {
    dict set lane_pins $lane $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
if {[dict size $lane_pins] != 8} {
  fail "found [dict size $lane_pins] lane clock pins on [$root_net getName], expected 8"
}

# Trunk from the pin up the west channel to the spine's middle line, then east to the
# point midway between the outer lane columns. The first buffer stands at the pin, so that
# the port's driver sees a short net, and a repeater follows every trunk_step um.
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

set points [list [list $pin_x 1.0]]
for {set y $trunk_step} {$y < $spine_y} {set y [expr {$y + $trunk_step}]} {
  lappend points [list $pin_x $y]
}
lappend points [list $pin_x $spine_y]
set run [expr {$centre_x - $pin_x}]
set steps [expr {int(ceil($run / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$pin_x + $run * $step / $steps}] $spine_y]
}

set net $root_net
set index 0
foreach point $points {
  set net [clock_buffer clock_trunk_$index $trunk_buffer {*}$point $net]
  incr index
}
set centre_net $net

# H-tree along the spine: the centre feeds a repeater halfway to each column pair, which
# feeds a buffer between the pair's columns, which feeds one buffer per column on the
# spine's middle line, which drives the lower lane and the mirrored upper lane.
foreach side {0 1} {
  set half_x [expr {($centre_x + [lindex $pair_x $side]) / 2}]
  set net_half [clock_buffer clock_htree_half_$side $trunk_buffer $half_x $spine_y $centre_net]
  set net_pair [clock_buffer clock_htree_pair_$side $trunk_buffer [lindex $pair_x $side] $spine_y $net_half]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set net_column [clock_buffer clock_htree_column_$column $leaf_buffer [lindex $columns $column] $spine_y $net_pair]
    [dict get $lane_pins $column] connect $net_column
    [dict get $lane_pins [expr {$column + 4}]] connect $net_column
  }
}

# The top's registers and clock gates hang on a tap at the centre, and the stock tree is
# built below it and below every clock gate, for both clocks.
set tap_net [clock_buffer clock_top_tap $leaf_buffer $centre_x [expr {$spine_y + 2.0}] $centre_net]
foreach iterm $top_sinks {
  $iterm connect $tap_net
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|htree)_} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
set tree_nets [list [$tap_net getName] [[clock_source_net fabric_clk] getName]]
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
  -sink_clustering_enable

# Lane mean register arrival: the clock pin's arrival plus the lane's own mean
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_inside [dict create]
set fh [open build/dla_lane/reports/clock_arrival.txt]
foreach {corner value} [read $fh] {
  dict set lane_inside $corner $value
}
close $fh

proc lane_pin_arrival {corner} {
  global lane_pins
  # Arrivals are searched again after the netlist edits.
  sta::worst_slack_cmd max
  set sum 0.0
  dict for {lane iterm} $lane_pins {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk $corner]} {
      error "no $corner clock arrival at [get_full_name $pin]: $arrivals"
    }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals core_clk $corner]]}]
  }
  return [expr {$sum / 8}]
}

# Delay buffers go in front of the tap until the top's registers are within half a
# buffer of the lanes' mean.
set target [expr {[lane_pin_arrival SS] + [dict get $lane_inside SS]}]
set tap [$block findInst clock_top_tap]
lassign [$tap getLocation] tap_x tap_y
for {set count 0} {$count < $max_delay_buffers} {incr count} {
  set top_mean [mean_clock_arrival core_clk SS]
  puts [format "top registers %.1f ps, lane registers %.1f ps (SS)" $top_mean $target]
  if {$top_mean + $delay_buffer_ps / 2 >= $target} {
    break
  }
  # The centre net is kept from repair, so it is opened for the insertion alone.
  $centre_net setDoNotTouch 0
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$tap getName]/A] \
    -buffer_name clock_delay_$count -net_name clock_delay_net_$count
  set tap [[lindex [lmap iterm [[[$tap findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  $tap setLocation $tap_x $tap_y
  $centre_net setDoNotTouch 1
  estimate_parasitics -placement
}
puts [format "top share: lane clock pins at %.1f ps (SS), lane registers at %.1f ps" [lane_pin_arrival SS] $target]
