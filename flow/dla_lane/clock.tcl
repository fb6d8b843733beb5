# Lane clock tree from the clock pin on the north edge

# The tree builder would put the four SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the net while the register tree is
# built, and are then hung on a tree net that arrives about 25 ps ahead of the mean
# register, which covers their 50 ps hold by skew instead of by hold buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels

# Tree buffers beside their loads
# The tree builder puts some buffers over an SRAM, and legalisation then pushes them to the
# SRAM's far side. Leaf nets route on the signal layers, and two leaves on the east side of
# SRAM B, with their registers in the A|B channel, took detours of up to 400 um in global
# routing and came 274 and 388 ps late. A tree buffer more than leaf_reach from the centroid
# of its loads moves to that centroid, with the tree builder's dummy loads (clkload*) on its
# net, and the final legalisation finds each a site there. The root buffer stays at the
# clock pin. The second pass follows the moves of the first.
set dbu [$block getDbUnitsPerMicron]
set moved_buffers {}
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [llength [[[$inst findITerm A] getNet] getBTerms]] > 0} {
      continue
    }
    set loads {}
    set dummies {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [box_centre $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / [llength $loads])}]
    set centre_y [expr {round($sum_y / [llength $loads])}]
    lassign [box_centre $inst] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $leaf_reach * $dbu} {
      continue
    }
    foreach cell [concat [list $inst] $dummies] {
      set box [$cell getBBox]
      $cell setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    }
    lappend moved_buffers [$inst getName]
  }
}
puts "[llength [lsort -unique $moved_buffers]] tree buffers moved to their loads"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk SS]
puts [format "mean register clock arrival %.1f ps (SS)" $mean]

# Whether a buffer's clock comes through a clock gate, found by walking back to the root
proc behind_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Tree nets: every net driven by a buffer that the tree builder placed, ahead of any clock gate
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  # A gated net would stop the SRAM's clock whenever its gate is closed.
  if {[behind_gate $inst]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk SS]
  lappend taps [list [$output getNet] [expr {[sta::time_sta_ui $arrival]}] [$inst getLocation]]
}

# For each SRAM, the nearest tap whose arrival, with a wire allowance of 0.2 ps/um,
# lands closest to the mean less sram_clock_lead
foreach {pin old_net} $sram_clocks {
  set box [$pin getBBox]
  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival location
    lassign $location x y
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $sram_tap_reach} {
      continue
    }
    set error [expr {abs($arrival + 0.2 * $distance - ($mean - $sram_clock_lead))}]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  if {$best eq ""} {
    fail "no clock tap within $sram_tap_reach um of [[$pin getInst] getName]"
    set best $old_net
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName]"
}
estimate_parasitics -placement
