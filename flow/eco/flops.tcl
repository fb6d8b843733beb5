# ECO flops: new registers onto a leaf of the built tree and into a scan chain
source flow/common.tcl
source flow/eco/lane_views.tcl

read_views {SS FF}
read_db $out/eco_2_place.odb
read_constraints $::env(SDC)
set_layer_parasitics
set block [ord::get_db_block]
set reports $out/reports

# New flops onto the nearest leaf of their clock
source flow/eco/leaves.tcl

# Chains of the previous revision
proc read_chains {path} {
  set fh [open $path]
  set chains [dict create]
  foreach line [split [read $fh] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split [string trim $line] " "]
    dict set chains [lindex $fields 0] [lrange $fields 2 end]
  }
  close $fh
  return $chains
}

set before [read_chains $::env(START)/reports/scan_chains.txt]
set domain_of [dict create]
dict for {domain chains} $scan_chain_plan {
  foreach chain $chains {
    dict set domain_of $chain $domain
  }
}

# Clock root port of a net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan stitching
# A new flop goes into the chain of its domain that holds the nearest flop, just ahead of
# that flop, so that no chain gets a new last flop, which could be a synchroniser's first
# stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched {}
set lengths [dict map {chain names} $before {llength $names}]
foreach flop $new_flops {
  set domain [clock_port [[$flop findITerm CLK] getNet]]
  set best ""
  dict for {chain names} $before {
    if {![dict exists $domain_of $chain] || [dict get $domain_of $chain] ne $domain
        || [dict get $lengths $chain] >= $scan_chain_max} {
      continue
    }
    foreach name $names {
      set other [$block findInst [db_name $name]]
      if {$other eq "NULL"} {
        continue
      }
      set gap [distance [centre $other] [centre $flop]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $chain $other]
      }
    }
  }
  if {$best eq ""} {
    fail "no chain of domain '$domain' for [$flop getName]"
    continue
  }
  lassign $best gap chain next
  set next_si [$next findITerm SI]
  set previous [$next_si getNet]
  set qn [[$flop findITerm QN] getNet]
  $next_si disconnect
  $next_si connect $qn
  [$flop findITerm SI] connect $previous
  # The new flop takes the scan enable of the flop that it goes ahead of, whose net is a
  # leaf of the enable's buffer tree near it, and never the scan_en port's own net.
  set se [$flop findITerm SE]
  if {[$se getNet] ne "NULL"} {
    fail "new flop [$flop getName] has SE on [[$se getNet] getName] before stitching"
  }
  set enable [[$next findITerm SE] getNet]
  if {$enable eq "NULL" || $enable eq $scan_enable} {
    fail "flop [$next getName] has no buffered scan enable for [$flop getName]"
    continue
  }
  $se connect $enable
  foreach net [list $previous $qn $enable] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict incr lengths $chain
  lappend stitched "[plain [$flop getName]] into chain $chain ahead of [plain [$next getName]],\
    [format %.1f [ord::dbu_to_microns $gap]] um, SE on [$enable getName]"
}

# Hold of the stitched shift paths
# A new flop's SI and the SI of the flop that it goes ahead of read a neighbour on another
# leaf, through a short wire. Where the placement estimate gives such a pin less hold slack
# than the flow's margin, at SS or FF, a hold cell of the flow's set goes in front of it, the
# smallest that meets the margin, beside the flop, legalised with the start cells locked. A
# shift path's setup slack is hundreds of picoseconds (+314.7 ps at SS in revision 1's top).
set shift_hold_margin $hold_margin
if {![info exists hold_delay_cells]} {
  set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc pin_hold {iterm} {
  set pin [get_pins [$iterm getName]]
  return [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
}
# The flop that drives a shift path, through buffers and hold cells, or none for a port
proc shift_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_flop $driver]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set hold_pins {}
foreach flop $new_flops {
  lappend hold_pins [$flop findITerm SI]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend hold_pins $iterm
    }
  }
}
# A path from a scan_in port is held by the port's budget, which the base's hold cells meet,
# and which the flow's constraints judge on the placement estimate against a reference
# register that they pick before there are wires: revision 2's first flop of chain 115 read
# -129 ps there and met hold after routing.
set hold_pins [lmap iterm $hold_pins {expr {[shift_source [$iterm getNet]] eq "" ? [continue] : $iterm}}]
set start_cells [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? $inst : [continue]}}]
set hold_cells {}
set hold_lines {}
foreach iterm $hold_pins {
  set slack [pin_hold $iterm]
  if {$slack >= $shift_hold_margin} {
    continue
  }
  set flop [$iterm getInst]
  set source [$iterm getNet]
  # An earlier revision's hold cells keep their names, so the index starts past them.
  set index [llength $hold_cells]
  while {[$block findInst eco_hold_$index] ne "NULL" || [$block findNet eco_hold_net_$index] ne "NULL"} {
    incr index
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_delay_cells 0]] eco_hold_$index]
  set delayed [odb::dbNet_create $block eco_hold_net_$index]
  $iterm disconnect
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $delayed
  $iterm connect $delayed
  lassign [$flop getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
  foreach master $hold_delay_cells {
    replace_cell [get_cells [$cell getName]] $master
    estimate_parasitics -placement
    if {[pin_hold $iterm] >= $shift_hold_margin} {
      break
    }
  }
  lappend hold_cells $cell
  lappend hold_lines "[plain [$flop getName]]/SI: [format %.1f $slack] ps, [[$cell getMaster] getName],\
    [format %.1f [pin_hold $iterm]] ps"
}
if {[llength $hold_cells] > 0} {
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  estimate_parasitics -placement
  foreach iterm $hold_pins {
    if {[pin_hold $iterm] < 0} {
      puts "hold after legalisation: [$iterm getName] [format %.1f [pin_hold $iterm]] ps"
    }
  }
}

# Chain report, traced from the database
# Each chain runs from scan_in[i] through SI and QN, and the hold buffers that repair put on
# some shift paths, to scan_out[i]. The trace must reach every scan flop exactly once, and
# match the previous report but for the flops that the revision adds or removes.
proc chain_step {net} {
  set found {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set traced [dict create]
set on_chain [dict create]
dict for {chain names} $before {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ends ""
  while {1} {
    set found [chain_step $net]
    if {[llength $found] != 1} {
      fail "chain $chain splits or stops after [llength $flops] flops at [$net getName]"
      break
    }
    lassign [lindex $found 0] kind next
    if {$kind eq "port"} {
      set ends [$next getName]
      break
    }
    if {[dict exists $on_chain $next]} {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set on_chain $next $chain
    lappend flops [plain [$next getName]]
    set net [[$next findITerm QN] getNet]
  }
  if {$ends ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on '$ends', not on scan_out\[$chain\]"
  }
  if {[llength $flops] > $scan_chain_max} {
    fail "chain $chain holds [llength $flops] flops, more than $scan_chain_max"
  }
  dict set traced $chain $flops
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flop_count
    if {![dict exists $on_chain $inst]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}

set added_names [lmap flop $new_flops {plain [$flop getName]}]
set differences 0
dict for {chain names} $before {
  set kept [lmap name [dict get $traced $chain] {expr {$name in $added_names ? [continue] : $name}}]
  set expected [lmap name $names {expr {[$block findInst [db_name $name]] eq "NULL" ? [continue] : $name}}]
  if {$kept ne $expected} {
    fail "chain $chain changed order beyond the new flops"
    incr differences
  }
}

set fh [open $reports/scan_chains.txt w]
puts $fh "# chain flops names (scan_in to scan_out, each flop inverts)"
dict for {chain flops} $traced {
  puts $fh "$chain [llength $flops] [join $flops { }]"
}
close $fh

set fh [open $reports/eco_flops.txt w]
puts $fh "new flops [llength $new_flops], scan flops $flop_count, chains [dict size $traced]"
puts $fh "\nclock leaves"
foreach line $clocked {
  puts $fh "  $line"
}
puts $fh "\nscan chains"
foreach line $stitched {
  puts $fh "  $line"
}
puts $fh "\nhold cells on the stitched shift paths (placement estimate, before and after)"
foreach line $hold_lines {
  puts $fh "  $line"
}
close $fh

check_supplies
write_db $out/eco_3_flops.odb
stage_summary eco_flops "[llength $new_flops] new flops clocked and stitched, [llength $hold_cells] hold cells,\
  $flop_count scan flops on [dict size $traced] chains"
