# Top pins: streams at the spine ends, control and test near the southwest corner

set placed_ports {}
foreach {group side from to patterns layers} $pin_groups {
  set names [lmap port [get_ports $patterns] {get_name $port}]
  lappend placed_ports {*}$names
  set edge [dict get {west left east right south bottom north top} $side]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  puts "pins $group: [llength $names] on $edge:[format %.1f $from]-[format %.1f $to] ($layers)"
}

set all_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
    lappend all_ports [$bterm getName]
  }
}
if {[llength [lsort -unique $placed_ports]] != [llength $all_ports]} {
  fail "pin groups cover [llength [lsort -unique $placed_ports]] of [llength $all_ports] ports"
}

# core_clk stands at the east end of the control pins, where lane 0's column ends and the
# south channel leads east to the trunk's climb. From the west channel's south end (run 33
# and before) the trunk ran 461 um to the H-tree's centre in five BUFx16f stages of about
# 35 ps, and the top's share read 313 ps in run 31 against the plan's 300 ps; from here it
# runs about 320 um in four. The pin keeps a quarter micron inside lane 0's column, the
# control pins' span in the plan.
set clock_pin_x [expr {0.012 + round(($channel_x + $lane_width - 0.25 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_pin_x 0] -pin_size {0.024 0.084} -force_to_die_boundary

# Control and test pins
# They are spread evenly along lane 0's south edge, in the order of their loads' x, and
# alternate between M5 and M7, so that each net climbs straight over lane 0 on M7 to the
# spine. Left to the pin placer they packed into the 15 um before the channel between lanes
# 0 and 1, and global routing overflowed at that channel's mouth.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc load_x {bterm} {
  set sum 0.0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}
set control_ports {}
foreach port [get_ports {fabric_clk core_rst_n fabric_rst_n ahb_* scan_*}] {
  set bterm [$block findBTerm [get_name $port]]
  lappend control_ports [list [load_x $bterm] [$bterm getName]]
}
set control_ports [lsort -real -index 0 [lsort -dictionary -index 1 $control_ports]]
set control_from [expr {$channel_x + 0.5}]
set control_pitch [expr {($lane_width - 1.0) / [llength $control_ports]}]
set pin_shapes {M5 {0.024 0.084} M7 {0.032 0.069}}
set index 0
foreach entry $control_ports {
  set layer [lindex {M5 M7} [expr {$index % 2}]]
  set tracks [$block findTrackGrid [$tech findLayer $layer]]
  lassign [lrange [$tracks getGridX] 0 1] origin next
  set step [expr {($next - $origin) / 1000.0}]
  set origin [expr {$origin / 1000.0}]
  set x [expr {$control_from + $index * $control_pitch}]
  set x [expr {$origin + round(($x - $origin) / $step) * $step}]
  place_pin -pin_name [lindex $entry 1] -layer $layer -location [list $x 0] \
    -pin_size [dict get $pin_shapes $layer] -force_to_die_boundary
  incr index
}
puts "pins control: [llength $control_ports] spread from [format %.1f $control_from] um at\
  [format %.3f $control_pitch] um"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
