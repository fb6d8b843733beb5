# Distance from each signal port to the nearest register behind it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set far {}
set worst 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![is_registered_port $bterm]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach inst [registers_near_port $bterm 4] {
    set ibox [$inst getBBox]
    set distance [expr {(abs(([$ibox xMin] + [$ibox xMax]) / 2.0 - $px) + abs(([$ibox yMin] + [$ibox yMax]) / 2.0 - $py)) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    lappend far "$name none"
  } elseif {$nearest > $port_register_distance} {
    lappend far "$name [format %.1f $nearest]"
  }
  if {$nearest ne ""} {
    set worst [expr {max($worst, $nearest)}]
  }
}

set fh [open $out/reports/port_registers.txt w]
puts $fh "Ports with no register within $port_register_distance um (Manhattan, centre to centre). Worst [format %.1f $worst] um."
puts $fh [join $far \n]
close $fh
puts "port registers: [llength $far] ports beyond $port_register_distance um, worst [format %.1f $worst] um"
