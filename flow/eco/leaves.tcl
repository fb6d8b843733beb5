# New flops of the cone copy onto the nearest leaf of their clock's built tree
# Sourced by the placement stage, ahead of its timing repair, so that repair sees the new
# flops clocked as they will be, and again by the flops stage, where it changes nothing.

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Names as the database holds them, with escaped brackets, and as reports print them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

# The cone copy leaves a new flop's SI open and its clock on the net that roots its clock,
# a clock port or a clock gate's output.
set new_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new_flops $inst
  }
}

# Leaf nets of a root: the nets below it through buffers and inverter pairs that clock flops
proc leaf_nets {root} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK" && $inst ni $::new_flops} {
        set clocks_flops 1
      } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [regexp {INV} $master]}]]
        }
      }
    }
    if {$clocks_flops && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The placement stage reads the procedures above alone, ahead of legalisation.
if {[info exists leaves_procs_only] && $leaves_procs_only} {
  return
}

# Clock leaves
set clocked {}
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} {
    fail "new flop [$flop getName] has no clock"
    continue
  }
  set best ""
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre [$driver getInst]] [centre $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $leaf [$driver getInst]]
    }
  }
  if {$best eq ""} {
    fail "no leaf of [$root getName] clocks a flop for [$flop getName]"
    continue
  }
  lassign $best gap leaf buffer
  $clock_pin disconnect
  $clock_pin connect $leaf
  if {[$leaf getWire] ne "NULL"} {
    odb::dbWire_destroy [$leaf getWire]
  }
  lappend clocked "[plain [$flop getName]] on [$leaf getName] from [$buffer getName] ([[$buffer getMaster] getName]),\
    [format %.1f [ord::dbu_to_microns $gap]] um"
}
