# ECO routing: new wires for the nets that the earlier ECO stages stripped, every other wire kept
source flow/common.tcl
source flow/eco/lane_views.tcl

read_views SS
read_db $out/eco_3_flops.odb
set block [ord::get_db_block]
set reports $out/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Nets to route
# The cone copy and the flops stage strip every net whose pins they change. A net named by
# a pin in eco_route_pins.txt lost its wire after an earlier try, in which the router found
# no access to that pin (DRT-1231), though the ECO had not touched it.
set stripped [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    dict set stripped $net 1
  }
}
set touched_count [dict size $stripped]
set unreachable 0
if {[file exists $out/eco_route_pins.txt]} {
  set fh [open $out/eco_route_pins.txt]
  foreach pin [split [string trim [read $fh]] \n] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term [string range $pin [expr {[string last / $pin] + 1}] end]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL" || [[$inst findITerm $term] getNet] eq "NULL"} {
      fail "unreachable pin '$pin' names no connected instance pin"
      continue
    }
    set net [[$inst findITerm $term] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set stripped $net 1
    incr unreachable
  }
  close $fh
}

# A net named in eco_route_nets.txt took part in a violation that the router left on an
# earlier try. A name that is an instance or an obstruction's owner is skipped.
set violating 0
if {[file exists $out/eco_route_nets.txt]} {
  set fh [open $out/eco_route_nets.txt]
  foreach name [split [string trim [read $fh]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {[$block findInst $name] eq "NULL"} {
        fail "violating net '$name' names no net or instance"
      }
      continue
    }
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set stripped $net 1
    incr violating
  }
  close $fh
}

# The incremental global router reroutes only the nets whose pins moved since it started, and
# knows only of edits made in its own session, so each stripped net is made again here, with
# the same name, type and rule, and takes over the old one's pins.
proc renew {net} {
  set name [$net getName]
  set fresh [odb::dbNet_create [ord::get_db_block] "${name}__renewed"]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  # Unused spares on a tie net are dont_touch, which bars the move, so it is lifted meanwhile.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $fresh
    $inst setDoNotTouch $kept
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  $fresh setDoNotTouch $held
  return $fresh
}

global_route -start_incremental
set renewed {}
dict for {net value} $stripped {
  lappend renewed [renew $net]
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt -verbose
foreach net $renewed {
  if {[llength [$net getGuides]] == 0} {
    fail "net [$net getName] got no global route"
  }
}

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]

# Antennas
# ASAP7's technology LEF holds no antenna rules, so the check finds nothing by construction.
# Should it find a violation, repair and a second route follow.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [detailed_route_num_drvs]
  set antennas [check_antennas]
}
if {$markers > 0} {
  fail "$markers router violations, see $reports/eco_route_drc.rpt"
}
if {$antennas > 0} {
  fail "$antennas antenna violations after repair"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] >= 2
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  fail "$unrouted nets are left without a wire"
}

write_db $out/eco_4_route.odb
stage_summary eco_route "[dict size $stripped] nets routed again ($touched_count touched by the ECO,\
  $unreachable for unreachable pins, $violating after router violations), $markers router violations,\
  $antennas antenna violations"
