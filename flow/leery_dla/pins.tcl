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

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
