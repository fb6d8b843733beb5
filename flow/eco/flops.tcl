# ECO flops: new registers onto a leaf of the built tree and into a scan chain
source flow/common.tcl
source flow/eco/lane_views.tcl

read_views SS
read_db $out/eco_2_place.odb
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
close $fh

check_supplies
write_db $out/eco_3_flops.odb
stage_summary eco_flops "[llength $new_flops] new flops clocked and stitched, $flop_count scan flops on [dict size $traced] chains"
