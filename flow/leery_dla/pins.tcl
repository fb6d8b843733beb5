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

# core_clk stands in the middle of the west channel's south end, where the trunk starts.
set clock_pin_x [expr {0.012 + round(($channel_x / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_pin_x 0] -pin_size {0.024 0.084} -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
