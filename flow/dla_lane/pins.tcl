# Lane pins on the north edge, the spine side at the top

set placed_ports {}
foreach {group from to patterns} $pin_groups {
  set ports [get_ports $patterns]
  set names [lmap port $ports {get_name $port}]
  lappend placed_ports {*}$names
  set x0 [expr {$from * $die_width}]
  set x1 [expr {$to * $die_width}]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
  puts "pins $group: [llength $names] on top:[format %.1f $x0]-[format %.1f $x1]"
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

# The clock pin stands on the M5 track nearest the middle of the north edge, where the
# top's H-tree ends, so that the lower and the mirrored upper lane of a column take their
# clock at the same x.
set clock_pin_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $clock_pin_x $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# The horizontal layer is required by the pin placer and stays unused, since every pin is on the north edge.
place_pins -hor_layers M4 -ver_layers $pin_layer
