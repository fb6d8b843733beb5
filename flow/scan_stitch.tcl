# Scan chains, stitched by location after global placement
# Chains keep to one clock domain and are cut into equal lengths. Each chain runs along
# a horizontal band of the die in a serpentine, from scan_in[i] to scan_out[i].

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a pin: the port reached through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "unclocked"
}

proc flop_driving {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# First stages of synchronisers take data from another domain or from an asynchronous
# input. A chain must not end on one.
set first_stages {}
dict for {domain insts} $domains {
  foreach inst $insts {
    set data_net [[$inst findITerm D] getNet]
    set source [flop_driving $data_net]
    set from_async_port 0
    if {$data_net ne "NULL"} {
      foreach bterm [$data_net getBTerms] {
        if {[lsearch -exact $async_inputs [$bterm getName]] >= 0} {
          set from_async_port 1
        }
      }
    }
    if {$from_async_port || ($source ne "NULL" && [clock_root [$source findITerm CLK]] ne $domain)} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# Each domain has its own chains, as the settings and the SDC name them
set total_flops 0
dict for {domain insts} $domains {
  incr total_flops [llength $insts]
  if {![dict exists $scan_chain_plan $domain]} {
    fail "domain $domain has no scan chains"
    continue
  }
  set capacity [expr {[llength [dict get $scan_chain_plan $domain]] * $scan_chain_max}]
  if {[llength $insts] > $capacity} {
    fail "domain $domain has [llength $insts] flops, more than its chains hold ($capacity)"
  }
}
set chain_plan [dict filter $scan_chain_plan script {domain chains} {dict exists $domains $domain}]

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order inside a band: rows of about 10 um, alternating direction
proc serpentine {insts row_pitch} {
  set keyed {}
  foreach inst $insts {
    lassign [flop_location $inst] x y
    set row [expr {int($y / $row_pitch)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

set report [open $out/reports/scan_chains.txt w]
puts $report "# chain flops names (scan_in to scan_out, each flop inverts)"
set stitched 0
dict for {domain chains} $chain_plan {
  set by_height [lsort -command {apply {{a b} {
    expr {[lindex [flop_location $a] 1] - [lindex [flop_location $b] 1]}
  }}} [dict get $domains $domain]]
  set count [llength $by_height]
  set chain_count [llength $chains]
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set first [expr {$k * $count / $chain_count}]
    set last [expr {($k + 1) * $count / $chain_count - 1}]
    set flops [serpentine [lrange $by_height $first $last] [expr {10 * $dbu}]]

    # Move a synchroniser's first stage off the end of the chain
    set end [expr {[llength $flops] - 1}]
    for {set j $end} {$j >= 0 && [dict exists $first_stages [[lindex $flops $j] getName]]} {incr j -1} {}
    if {$j < 0} {
      fail "chain $chain holds only synchroniser first stages"
    } elseif {$j != $end} {
      set tail [lindex $flops $j]
      set flops [lreplace $flops $j $j]
      lappend flops $tail
    }

    # scan_in[i] feeds the first flop, each QN the next SI
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $in_net
    }
    set previous $in_net
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # scan_out[i] leaves its tie cell for the last QN
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $out_port connect $previous

    puts $report "$chain [llength $flops] [join [lmap flop $flops {string map {\\\[ \[ \\\] \]} [$flop getName]}] { }]"
    incr stitched [llength $flops]
  }
}
close $report

if {$stitched != $total_flops} {
  fail "stitched $stitched of $total_flops scan flops"
}
puts "scan: $stitched flops in [llength [concat {*}[dict values $chain_plan]]] chains, [join [lmap {domain insts} $domains {list $domain [llength $insts]}] {, }]"
