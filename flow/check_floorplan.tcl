# Floorplan and scan checks of a placed database

set level $::env(LEVEL)
set passed 0
set failed 0

proc report {ok name detail} {
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}

# A check that stops on a Tcl error is counted as failed.
proc check {name script} {
  if {[catch {uplevel #0 $script} message]} {
    report 0 $name "could not run: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# Up to five offenders, then a count
proc sample {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", and [expr {[llength $items] - 5}] more"
  }
  return $text
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Settings and database
if {[lsearch -exact {dla_lane leery_dla} $level] < 0} {
  report 0 setup "LEVEL must be dla_lane or leery_dla, not '$level'"
  finish
}
if {[catch {
  source flow/kit.tcl
  source flow/$level/synthesis.tcl
  source flow/$level/physical.tcl
} message]} {
  report 0 settings "cannot source the settings of $level: [lindex [split $message \n] 0]"
  finish
}

set default_database [dict get {dla_lane 4_1_global_place leery_dla 4_place} $level]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/$default_database.odb"}]
set scan_report [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "build/$level/reports/scan_chains.txt"}]
if {![file readable $database] || [catch {read_db $database} message]} {
  report 0 database "cannot read $database"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
puts "checking $database ($level)"

# Shared helpers

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect {box {grow 0}} {
  return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc clean_name {name} {
  return [string map {\\ {}} $name]
}

# Nets one cell further from a port (loads of an input, drivers of an output), split
# into those behind buffers and those behind logic
proc next_nets {net input} {
  set buffered {}
  set logic {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $input == [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_flop $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isOutputSignal] == $input && [$other getNet] ne "NULL"} {
        if {[is_buffer $inst]} {
          lappend buffered [$other getNet]
        } else {
          lappend logic [$other getNet]
        }
      }
    }
  }
  return [list $buffered $logic]
}

# Flops that take data from an input port, or drive an output port, through buffers
# and at most two gates. Repair adds buffer chains of any length, so buffers are free.
proc port_flops {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set gates 0} {$gates <= 2 && [llength $nets] > 0} {incr gates} {
    set flops {}
    set behind_logic {}
    while {[llength $nets] > 0} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst] && $input != [$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend flops $inst
        }
      }
      lassign [next_nets $net $input] buffered logic
      lappend nets {*}$buffered
      lappend behind_logic {*}$logic
    }
    if {[llength $flops] > 0} {
      return [lsort -unique $flops]
    }
    set nets $behind_logic
  }
  return {}
}

proc match_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Placed pin shapes of a port, each as {layer x0 y0 x1 y1}
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc pin_edge {pin} {
  lassign $pin layer x0 y0 x1 y1
  if {$y1 == [$::die yMax]} {
    return north
  } elseif {$y0 == [$::die yMin]} {
    return south
  } elseif {$x0 == [$::die xMin]} {
    return west
  } elseif {$x1 == [$::die xMax]} {
    return east
  }
  return inside
}

# Keep-out of a macro on each side that faces the core: an instance halo, a placement
# blockage or rows cut back by at least the halo. Rows count because tapcell cuts them
# around macros, and a cell without a row cannot be legalised there.
proc keepout_problems {inst halo} {
  set box [$inst getBBox]
  lassign [rect $box] x0 y0 x1 y1
  set strips [dict create \
    west  [list [expr {$x0 - $halo}] $y0 $x0 $y1] \
    east  [list $x1 $y0 [expr {$x1 + $halo}] $y1] \
    south [list $x0 [expr {$y0 - $halo}] $x1 $y0] \
    north [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
  set gaps [dict create \
    west [expr {$x0 - [$::core xMin]}] east [expr {[$::core xMax] - $x1}] \
    south [expr {$y0 - [$::core yMin]}] north [expr {[$::core yMax] - $y1}]]
  set instance_halo [$inst getHalo]
  set problems {}
  set kinds {}
  dict for {side strip} $strips {
    if {[dict get $gaps $side] < $::row_dbu} {
      continue
    }
    if {$instance_halo ne "NULL"} {
      set width [dict get [dict create west [$instance_halo xMin] south [$instance_halo yMin] \
        east [$instance_halo xMax] north [$instance_halo yMax]] $side]
      if {$width >= $halo} {
        lappend kinds halo
        continue
      }
    }
    set blocked 0
    foreach blockage [$::block getBlockages] {
      lassign [rect [$blockage getBBox]] bx0 by0 bx1 by1
      lassign $strip sx0 sy0 sx1 sy1
      if {$bx0 <= $sx0 && $by0 <= $sy0 && $bx1 >= $sx1 && $by1 >= $sy1} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend kinds blockage
      continue
    }
    set row_inside 0
    foreach row $::rows {
      if {[overlaps $row $strip]} {
        set row_inside 1
        break
      }
    }
    if {!$row_inside} {
      lappend kinds "cut rows"
      continue
    }
    lappend problems "[$inst getName] $side"
  }
  return [list $problems [lsort -unique $kinds]]
}

# Standard cells inside a macro or its halo
proc cells_in_keepouts {macros halo} {
  set intruders {}
  set over_body 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [rect [$inst getBBox]]
    foreach macro $macros {
      if {[overlaps $box [rect [$macro getBBox] $halo]]} {
        lappend intruders [clean_name [$inst getName]]
        incr over_body [overlaps $box [rect [$macro getBBox]]]
        break
      }
    }
  }
  return [list $intruders $over_body]
}

# Cell area (no taps, fill or macros) over the core less each macro and its halo
proc utilisation {halo} {
  set placeable [expr {double([$::core dx]) * [$::core dy]}]
  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [rect [$inst getBBox] $halo] x0 y0 x1 y1
      set x0 [expr {max($x0, [$::core xMin])}]
      set y0 [expr {max($y0, [$::core yMin])}]
      set x1 [expr {min($x1, [$::core xMax])}]
      set y1 [expr {min($y1, [$::core yMax])}]
      set placeable [expr {$placeable - double($x1 - $x0) * ($y1 - $y0)}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list [expr {100.0 * $cell_area / $placeable}] [expr {$cell_area / $::dbu / $::dbu}] [expr {$placeable / $::dbu / $::dbu}]]
}

# Ports of the given patterns with no flop within the distance
set unloaded_inputs {}
proc port_register_problems {patterns excluded distance} {
  set problems {}
  set worst 0.0
  set count 0
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    if {![match_any $name $patterns] || [match_any $name $excluded]} {
      continue
    }
    incr count

    # An input that synthesis left without loads carries no path, so it is listed only.
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend ::unloaded_inputs $name
      continue
    }
    set pins [pin_boxes $bterm]
    if {[llength $pins] == 0} {
      lappend problems "$name unplaced"
      continue
    }
    lassign [lindex $pins 0] layer x0 y0 x1 y1
    set px [expr {($x0 + $x1) / 2.0}]
    set py [expr {($y0 + $y1) / 2.0}]
    set nearest ""
    foreach inst [port_flops $bterm] {
      lassign [box_centre [$inst getBBox]] ix iy
      set length [expr {(abs($ix - $px) + abs($iy - $py)) / $::dbu}]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
      }
    }
    if {$nearest eq ""} {
      lappend problems "$name has no flop"
      continue
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $distance} {
      lappend problems "$name [format %.1f $nearest] um"
    }
  }
  return [list $count $problems $worst]
}

# Clock root of a flop: the port reached back through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set key [$net getName]
    if {[dict exists $::clock_roots $key]} {
      return [dict get $::clock_roots $key]
    }
    foreach bterm [$net getBTerms] {
      dict set ::clock_roots $key [$bterm getName]
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven net $key"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [clean_name [$inst getName]]"
    }
  }
  return "no port"
}

# Chain members reached from a net through buffers: SI pins of scan flops and scan_out ports
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set rows [lmap row [$block getRows] {rect [$row getBBox]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Outline
check outline {
  set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set core_um [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set die_set [lmap value $die_area {format %.3f $value}]
  set core_set [lmap value $core_area {format %.3f $value}]
  report [expr {$die_um eq $die_set}] "die" "([join $die_um {, }]) um, settings ([join $die_set {, }])"
  report [expr {$core_um eq $core_set}] "core" "([join $core_um {, }]) um, settings ([join $core_set {, }])"
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$level eq "dla_lane"} {
    report [expr {abs($aspect - 1.0) <= 0.01}] "aspect" "[format %.4f $aspect] : 1, target square within 1%"
  } else {
    report [expr {abs($aspect / 1.8 - 1.0) <= 0.05}] "aspect" "[format %.3f $aspect] : 1, target 1.8 within 5%"
  }
}

# Lane SRAMs
if {$level eq "dla_lane"} {
  set halo_um [expr {max(2.0, $macro_halo)}]
  set halo [expr {round($halo_um * $dbu)}]

  check utilisation {
    lassign [utilisation $halo] percent cells placeable
    report [expr {abs($percent - 46.0) <= 4.0}] "utilisation" \
      "[format %.1f $percent]% ([format %.0f $cells] um2 of cells over [format %.0f $placeable] um2), target 46 +/- 4"
  }

  set srams {}
  set tiles [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend srams $inst
      if {[regexp {u_tile_([abrt])\M} [$inst getName] -> tile]} {
        dict lappend tiles $tile $inst
      }
    }
  }

  check macro.count {
    set complete [expr {[llength $srams] == 4 && [lsort [dict keys $tiles]] eq {a b r t} && [llength [concat {*}[dict values $tiles]]] == 4}]
    report $complete "macro.count" "[llength $srams] fakeram_256x128, tiles [lsort [dict keys $tiles]], expected one each of a b r t"
  }

  check macro.orient {
    set wrong {}
    foreach {tile orientation} {a MY b R0 t MY r R0} {
      foreach inst [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : {}}] {
        if {[$inst getOrient] ne $orientation} {
          lappend wrong "$tile [$inst getOrient]"
        }
      }
    }
    set found [join [lmap {tile insts} $tiles {string cat $tile " " [lindex [lmap inst $insts {$inst getOrient}] 0]}] ", "]
    report [expr {[llength $wrong] == 0 && [llength $srams] > 0}] "macro.orient" \
      [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : $found}]
  }

  check macro.south {
    set off {}
    set worst 0
    foreach inst $srams {
      set gap [expr {[[$inst getBBox] yMin] - [$core yMin]}]
      set worst [expr {max($worst, abs($gap))}]
      if {$gap < 0 || $gap >= $row_dbu} {
        lappend off "[clean_name [$inst getName]] [um $gap] um"
      }
    }
    report [expr {[llength $off] == 0 && [llength $srams] > 0}] "macro.south" \
      [expr {[llength $off] ? "off the south edge: [join $off {, }]" : "largest gap to the core's south edge [um $worst] um, limit one row"}]
  }

  # Pin edge of each SRAM from its signal pins, then the channel between facing pin edges
  check macro.channel {
    set faces [dict create]
    foreach inst $srams {
      set xs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend xs [lindex [box_centre [$iterm getBBox]] 0]
        }
      }
      set box [$inst getBBox]
      set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
      if {abs($middle - [$box xMin]) < abs($middle - [$box xMax])} {
        dict set faces $inst [list west [$box xMin]]
      } else {
        dict set faces $inst [list east [$box xMax]]
      }
    }
    foreach {west east} {a b t r} {
      if {![dict exists $tiles $west] || ![dict exists $tiles $east]} {
        report 0 "macro.channel.$west$east" "tile $west or $east is missing"
        continue
      }
      lassign [dict get $faces [lindex [dict get $tiles $west] 0]] west_face west_x
      lassign [dict get $faces [lindex [dict get $tiles $east] 0]] east_face east_x
      set channel [expr {($east_x - $west_x) / double($dbu)}]
      report [expr {$west_face eq "east" && $east_face eq "west" && abs($channel - 12.0) <= 0.5}] "macro.channel.$west$east" \
        "pins of $west face $west_face, of $east face $east_face, channel [format %.3f $channel] um, target 12 +/- 0.5"
    }
  }

  check macro.grid {
    set off {}
    set grid [expr {max(1, round(0.001 * $dbu))}]
    foreach inst $srams {
      set box [$inst getBBox]
      set name [clean_name [$inst getName]]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend off "$name outside the core"
      }
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid != 0} {
          lappend off "$name off the manufacturing grid"
          break
        }
      }
      set site_x [expr {([$box xMin] - [$core xMin]) % $site_dbu}]
      set site_y [expr {([$box yMin] - [$core yMin]) % $row_dbu}]
      if {$site_x != 0 || $site_y != 0} {
        lappend off "$name at ([um [$box xMin]], [um [$box yMin]]) is [um $site_x] um off the sites and [um $site_y] um off the rows"
      }
    }
    report [expr {[llength $off] == 0 && [llength $srams] > 0}] "macro.grid" \
      [expr {[llength $off] ? [join $off {, }] : "inside the core, on the 0.001 um grid and on the site grid"}]
  }

  check keepout {
    set problems {}
    set kinds {}
    foreach inst $srams {
      lassign [keepout_problems $inst $halo] missing found
      lappend problems {*}$missing
      lappend kinds {*}$found
    }
    report [expr {[llength $problems] == 0 && [llength $srams] > 0}] "keepout" \
      [expr {[llength $problems] ? "no $halo_um um keep-out on [sample $problems]" : "$halo_um um on every side facing the core ([join [lsort -unique $kinds] {, }])"}]
    lassign [cells_in_keepouts $srams $halo] intruders over_body
    report [expr {[llength $intruders] == 0}] "keepout.cells" \
      [expr {[llength $intruders] ? "[llength $intruders] cells over an SRAM or its halo ($over_body over the macro itself): [sample $intruders]" : "no cell over an SRAM or its halo"}]
  }
}

# Top lanes
if {$level eq "leery_dla"} {
  set halo [expr {round($macro_halo * $dbu)}]

  check utilisation {
    lassign [utilisation $halo] percent cells placeable
    puts [format "INFO  %-22s %s" utilisation "[format %.1f $percent]% ([format %.0f $cells] um2 of cells over [format %.0f $placeable] um2), reported only"]
  }

  set lanes [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dla_lane" && [regexp {^u_lane(\d+)$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  set lane_boxes [dict map {index inst} $lanes {rect [$inst getBBox]}]

  check lane.count {
    set others [lmap inst $macros {expr {$inst in [dict values $lanes] ? [continue] : [$inst getName]}}]
    report [expr {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7} && [llength $others] == 0}] "lane.count" \
      "lanes [lsort -integer [dict keys $lanes]], other macros [llength $others], expected u_lane0 to u_lane7"
  }

  check lane.rows {
    set wrong {}
    for {set column 0} {$column < 4} {incr column} {
      foreach {index orientation} [list $column R0 [expr {$column + 4}] MX] {
        if {![dict exists $lanes $index]} {
          lappend wrong "u_lane$index missing"
        } elseif {[[dict get $lanes $index] getOrient] ne $orientation} {
          lappend wrong "u_lane$index [[dict get $lanes $index] getOrient]"
        }
      }
      if {[dict exists $lane_boxes $column] && [dict exists $lane_boxes [expr {$column + 4}]]} {
        if {[lindex [dict get $lane_boxes $column] 0] != [lindex [dict get $lane_boxes [expr {$column + 4}]] 0]} {
          lappend wrong "u_lane$column and u_lane[expr {$column + 4}] not aligned"
        }
        if {[lindex [dict get $lane_boxes $column] 3] > [lindex [dict get $lane_boxes [expr {$column + 4}]] 1]} {
          lappend wrong "u_lane$column is not below u_lane[expr {$column + 4}]"
        }
      }
      if {$column > 0} {
        foreach index [list $column [expr {$column + 4}]] {
          if {[dict exists $lane_boxes $index] && [dict exists $lane_boxes [expr {$index - 1}]]} {
            if {[lindex [dict get $lane_boxes $index] 1] != [lindex [dict get $lane_boxes [expr {$index - 1}]] 1]} {
              lappend wrong "u_lane$index is off its row"
            }
            if {[lindex [dict get $lane_boxes $index] 0] <= [lindex [dict get $lane_boxes [expr {$index - 1}]] 0]} {
              lappend wrong "u_lane$index is not east of u_lane[expr {$index - 1}]"
            }
          }
        }
      }
    }
    report [expr {[llength $wrong] == 0}] "lane.rows" \
      [expr {[llength $wrong] ? [join $wrong {, }] : "0 to 3 in R0 below, 4 to 7 in MX above, west to east, columns aligned"}]
  }

  check lane.channels {
    if {[llength [dict keys $lanes]] != 8} {
      error "needs all eight lanes"
    }
    set gaps {}
    foreach {row first} {lower 0 upper 4} {
      set edge [$die xMin]
      for {set index $first} {$index < $first + 4} {incr index} {
        lassign [dict get $lane_boxes $index] x0 y0 x1 y1
        lappend gaps "$row x[expr {$index - $first}]" [expr {$x0 - $edge}]
        set edge $x1
      }
      lappend gaps "$row east" [expr {[$die xMax] - $edge}]
    }
    lappend gaps "south" [expr {[lindex [dict get $lane_boxes 0] 1] - [$die yMin]}]
    lappend gaps "north" [expr {[$die yMax] - [lindex [dict get $lane_boxes 4] 3]}]
    set too_wide {}
    set widest 0
    set narrowest ""
    foreach {where gap} $gaps {
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
      if {$gap > 12 * $dbu || $gap < 0} {
        lappend too_wide "$where [um $gap] um"
      }
    }
    report [expr {[llength $too_wide] == 0}] "lane.channels" \
      [expr {[llength $too_wide] ? [join $too_wide {, }] : "[um $narrowest] to [um $widest] um, limit 12 um"}]

    set spine_low [lindex [dict get $lane_boxes 0] 3]
    set spine_high [lindex [dict get $lane_boxes 4] 1]
    set spine [expr {($spine_high - $spine_low) / double($dbu)}]
    report [expr {$spine >= 40.0 && $spine <= 41.0}] "lane.spine" "[format %.3f $spine] um tall, target 40 to 41 um"
  }

  check keepout {
    set problems {}
    set kinds {}
    foreach inst [dict values $lanes] {
      lassign [keepout_problems $inst $halo] missing found
      lappend problems {*}$missing
      lappend kinds {*}$found
    }
    report [expr {[llength $problems] == 0 && [dict size $lanes] > 0}] "keepout" \
      [expr {[llength $problems] ? "no $macro_halo um keep-out on [sample $problems]" : "$macro_halo um on every side facing the core ([join [lsort -unique $kinds] {, }])"}]
    lassign [cells_in_keepouts [dict values $lanes] $halo] intruders over_body
    report [expr {[llength $intruders] == 0}] "keepout.cells" \
      [expr {[llength $intruders] ? "[llength $intruders] cells over a lane or its halo ($over_body over the macro itself): [sample $intruders]" : "no cell over a lane or its halo"}]
  }
}

# Lane pins
if {$level eq "dla_lane"} {
  check pins.edge {
    set wrong {}
    set count 0
    foreach bterm [signal_ports] {
      incr count
      set pins [pin_boxes $bterm]
      if {[llength $pins] == 0} {
        lappend wrong "[$bterm getName] unplaced"
      }
      foreach pin $pins {
        if {[lindex $pin 0] ne "M5" || [pin_edge $pin] ne "north"} {
          lappend wrong "[$bterm getName] [pin_edge $pin] [lindex $pin 0]"
        }
      }
    }
    report [expr {[llength $wrong] == 0 && $pin_layer eq "M5"}] "pins.edge" \
      [expr {[llength $wrong] ? "[llength $wrong] off the north edge or M5: [sample $wrong]" : "$count signal ports on the north edge on M5 (settings $pin_layer)"}]
  }

  # Part of the edge for each port family, and the span of its settings group
  check pins.groups {
    set plan_parts {wr_* west rd_* east cmd_* centre st_* centre core_clk centre}
    set wrong {}
    set spans [dict create]
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set group ""
      foreach {candidate from to patterns} $pin_groups {
        if {[match_any $name $patterns]} {
          set group $candidate
          break
        }
      }
      if {$group eq ""} {
        lappend wrong "$name in no group"
        continue
      }
      set part ""
      foreach {pattern plan_part} $plan_parts {
        if {[string match $pattern $name]} {
          set part $plan_part
        }
      }
      set placed_part [expr {$from == 0.0 ? "west" : ($to == 1.0 ? "east" : "centre")}]
      if {$part ne "" && $part ne $placed_part} {
        lappend wrong "$name in the $placed_part group $group"
      }
      set x0 [expr {$from * [$die dx]}]
      set x1 [expr {$to * [$die dx]}]
      foreach pin [pin_boxes $bterm] {
        set x [expr {([lindex $pin 1] + [lindex $pin 3]) / 2.0}]
        if {$x < $x0 || $x > $x1} {
          lappend wrong "$name at [um $x] um outside $group [um $x0] to [um $x1]"
        }
        dict lappend spans $group $x
      }
    }
    set summary [join [lmap {group xs} $spans {format "%s %s to %s um" $group [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]]}] ", "]
    report [expr {[llength $wrong] == 0}] "pins.groups" [expr {[llength $wrong] ? [sample $wrong] : $summary}]
  }

  check pins.supply {
    set wrong {}
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend wrong "$name missing"
        continue
      }
      set layers [lsort -unique [lmap pin [pin_boxes $bterm] {lindex $pin 0}]]
      if {$layers ne "M6"} {
        lappend wrong "$name on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
      }
    }
    report [expr {[llength $wrong] == 0}] "pins.supply" [expr {[llength $wrong] ? [join $wrong {, }] : "VDD and VSS on M6 only"}]
  }

  check port.registers {
    lassign [port_register_problems * {core_clk scan_*} 15.0] count problems worst
    report [expr {[llength $problems] == 0}] "port.registers" \
      "[expr {[llength $problems] ? "[llength $problems] of $count ports: [sample $problems], " : "$count ports, "}]worst [format %.1f $worst] um, limit 15 um[expr {[llength $unloaded_inputs] ? ", inputs without loads: [sample $unloaded_inputs]" : ""}]"
  }
}

# Top pins
if {$level eq "leery_dla"} {
  check pins.sides {
    if {[dict size $lanes] == 8} {
      set spine_low [lindex [dict get $lane_boxes 0] 3]
      set spine_high [lindex [dict get $lane_boxes 4] 1]
      set column_east [lindex [dict get $lane_boxes 0] 2]
    } else {
      set spine_low [expr {round($spine_bottom * $dbu)}]
      set spine_high [expr {round($spine_top * $dbu)}]
      set column_east [expr {round(($channel_x + $lane_width) * $dbu)}]
    }
    set families [list \
      ingress west {s_axis_*} {M4 M6} \
      egress east {m_axis_*} {M4 M6} \
      control south {ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*} {M5 M7}]
    set wrong [dict create]
    set counts [dict create]
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set family ""
      foreach {candidate side patterns layers} $families {
        if {[match_any $name $patterns]} {
          set family $candidate
          break
        }
      }
      if {$family eq ""} {
        dict lappend wrong other "$name in no family"
        continue
      }
      dict incr counts $family
      set pins [pin_boxes $bterm]
      if {[llength $pins] == 0} {
        dict lappend wrong $family "$name unplaced"
      }
      foreach pin $pins {
        lassign $pin layer x0 y0 x1 y1
        if {$layer ni $layers || [pin_edge $pin] ne $side} {
          dict lappend wrong $family "$name [pin_edge $pin] $layer"
        } elseif {$side eq "south" && ($x0 < [$die xMin] || $x1 > $column_east)} {
          dict lappend wrong $family "$name at x [um $x0] um"
        } elseif {$side ne "south" && ($y0 < $spine_low || $y1 > $spine_high)} {
          dict lappend wrong $family "$name at y [um $y0] um"
        }
      }
    }
    foreach {family side patterns layers} $families {
      set range [expr {$side eq "south" ? "x [um [$die xMin]] to [um $column_east]" : "y [um $spine_low] to [um $spine_high]"}]
      set problems [expr {[dict exists $wrong $family] ? [dict get $wrong $family] : {}}]
      set count [expr {[dict exists $counts $family] ? [dict get $counts $family] : 0}]
      report [expr {[llength $problems] == 0 && $count > 0}] "pins.$family" \
        [expr {[llength $problems] ? "[llength $problems] of $count: [sample $problems]" : "$count ports on the $side edge, $range um, on [join $layers { and }]"}]
    }
    if {[dict exists $wrong other]} {
      report 0 "pins.other" [sample [dict get $wrong other]]
    }

    set settings_wrong {}
    foreach {group side from to patterns layers} $pin_groups {
      foreach {family plan_side plan_patterns plan_layers} $families {
        if {$family eq $group && ($side ne $plan_side || [lsort $layers] ne [lsort $plan_layers])} {
          lappend settings_wrong "$group on $side [join $layers /]"
        }
      }
    }
    report [expr {[llength $settings_wrong] == 0}] "pins.settings" \
      [expr {[llength $settings_wrong] ? [join $settings_wrong {, }] : "pin groups in the settings agree with the plan"}]
  }

  check port.registers {
    lassign [port_register_problems {s_axis_* m_axis_*} {} 20.0] count problems worst
    report [expr {[llength $problems] == 0 && $count > 0}] "port.registers" \
      "[expr {[llength $problems] ? "[llength $problems] of $count ports: [sample $problems], " : "$count ports, "}]worst [format %.1f $worst] um, limit 20 um[expr {[llength $unloaded_inputs] ? ", inputs without loads: [sample $unloaded_inputs]" : ""}]"
  }
}

# Scan chains
set plan_chains [dict get {dla_lane 12 leery_dla 20} $level]
check scan.report {
  if {![file readable $scan_report]} {
    error "cannot read $scan_report"
  }
  set chains [dict create]
  set bad_lines {}
  set number 0
  set fh [open $scan_report]
  while {[gets $fh line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields chain count
    set names [lmap name [lrange $fields 2 end] {clean_name $name}]
    if {![string is integer -strict $chain] || ![string is integer -strict $count] || $count != [llength $names] || [dict exists $chains $chain]} {
      lappend bad_lines $number
      continue
    }
    dict set chains $chain $names
  }
  close $fh
  report [expr {[llength $bad_lines] == 0 && [dict size $chains] > 0}] "scan.report" \
    [expr {[llength $bad_lines] ? "unparsed lines [sample $bad_lines] of $scan_report" : "[dict size $chains] chains read from $scan_report"}]

  set settings_chains [lsort -integer [concat {*}[dict values $scan_chain_plan]]]
  report [expr {[dict size $chains] == $plan_chains && [lsort -integer [dict keys $chains]] eq $settings_chains}] "scan.count" \
    "[dict size $chains] chains ([lindex [lsort -integer [dict keys $chains]] 0] to [lindex [lsort -integer [dict keys $chains]] end]), plan $plan_chains, settings [llength $settings_chains]"

  set longest 0
  set long {}
  dict for {chain names} $chains {
    set longest [expr {max($longest, [llength $names])}]
    if {[llength $names] > 400 || [llength $names] > $scan_chain_max} {
      lappend long "$chain ([llength $names])"
    }
  }
  report [expr {[llength $long] == 0}] "scan.length" \
    [expr {[llength $long] ? "chains over 400 flops: [sample $long]" : "longest $longest flops, limit 400"}]

  # Every scan flop once
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [clean_name [$inst getName]] $inst
    }
  }
  set listed [dict create]
  set twice {}
  set unknown {}
  dict for {chain names} $chains {
    foreach name $names {
      if {[dict exists $listed $name]} {
        lappend twice $name
      } elseif {![dict exists $flops $name]} {
        lappend unknown $name
      }
      dict incr listed $name
    }
  }
  set missing [lmap name [dict keys $flops] {expr {[dict exists $listed $name] ? [continue] : $name}}]
  set problems {}
  if {[llength $missing]} {
    lappend problems "[llength $missing] missing: [sample $missing]"
  }
  if {[llength $twice]} {
    lappend problems "[llength $twice] listed twice: [sample $twice]"
  }
  if {[llength $unknown]} {
    lappend problems "[llength $unknown] not scan flops of the database: [sample $unknown]"
  }
  report [expr {[llength $problems] == 0 && [dict size $flops] > 0}] "scan.flops" \
    [expr {[llength $problems] ? [join $problems {; }] : "[dict size $flops] scan flops, each listed once"}]

  # Walk each chain in the database from scan_in to scan_out
  set broken {}
  dict for {chain names} $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "$chain: no scan_in"
      continue
    }
    set net [$bterm getNet]
    set position 0
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set after [expr {$position ? [lindex $names [expr {$position - 1}]] : "scan_in\[$chain\]"}]
        lappend broken "$chain: [llength $next] successors after $after"
        break
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]" || $position != [llength $names]} {
          lappend broken "$chain: reaches $target after $position of [llength $names] flops"
        }
        break
      }
      set name [clean_name [$target getName]]
      if {$name ne [lindex $names $position]} {
        lappend broken "$chain: flop $position is $name, report has [lindex $names $position]"
        break
      }
      incr position
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "$chain: $name has no QN net"
        break
      }
    }
  }
  report [expr {[llength $broken] == 0}] "scan.continuity" \
    [expr {[llength $broken] ? "[llength $broken] chains broken: [sample $broken]" : "[dict size $chains] chains continuous from scan_in to scan_out"}]

  # One clock domain per chain, and the domain the settings give it
  set mixed {}
  set domain_counts [dict create]
  dict for {chain names} $chains {
    set roots [lsort -unique [lmap name $names {expr {[dict exists $flops $name] ? [clock_root [[[dict get $flops $name] findITerm CLK] getNet]] : [continue]}}]]
    set planned ""
    dict for {domain planned_chains} $scan_chain_plan {
      if {$chain in $planned_chains} {
        set planned $domain
      }
    }
    if {[llength $roots] != 1 || [lindex $roots 0] ni {core_clk fabric_clk} || [lindex $roots 0] ne $planned} {
      lappend mixed "$chain on [expr {[llength $roots] ? [join $roots {, }] : {no flop of the database}}], settings [expr {$planned eq {} ? {none} : $planned}]"
    } else {
      dict incr domain_counts [lindex $roots 0]
    }
  }
  report [expr {[llength $mixed] == 0}] "scan.domains" \
    [expr {[llength $mixed] ? [sample $mixed] : [join [lmap {domain count} $domain_counts {string cat "$count on $domain"}] ", "]}]

  set synchroniser_ends {}
  dict for {chain names} $chains {
    set last [lindex $names end]
    if {[string match *u_sync*meta* $last] || [string match *u_reset_sync*meta* $last]} {
      lappend synchroniser_ends "$chain ends on $last"
    }
  }
  report [expr {[llength $synchroniser_ends] == 0}] "scan.ends" \
    [expr {[llength $synchroniser_ends] ? [join $synchroniser_ends {, }] : "no chain ends on a synchroniser's first stage"}]
}

# Routing layers
set plan_top_layer [dict get {dla_lane M6 leery_dla M7} $level]
check routing.layers {
  if {![info exists signal_layers]} {
    error "the settings of $level set no signal_layers for set_routing_layers"
  }
  if {![regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom top]} {
    error "signal_layers '$signal_layers' is not a range such as M2-M6"
  }
  set plan_level [[$tech findLayer $plan_top_layer] getRoutingLevel]

  # M1 carries cell pins only on ASAP7, so a range starting at M2 still meets the plan.
  report [expr {$top eq $plan_top_layer && $bottom in {M1 M2}}] "routing.settings" \
    "signal_layers $signal_layers, plan M1 to $plan_top_layer"
  set database_top [$block getMaxRoutingLayer]
  report [expr {$database_top > 0 && $database_top <= $plan_level}] "routing.database" \
    "highest signal layer set in the database [expr {$database_top > 0 ? [[$tech findRoutingLayer $database_top] getName] : {none}}], plan $plan_top_layer"

  set high {}
  foreach bterm [signal_ports] {
    foreach pin [pin_boxes $bterm] {
      if {[[$tech findLayer [lindex $pin 0]] getRoutingLevel] > $plan_level} {
        lappend high "[$bterm getName] [lindex $pin 0]"
      }
    }
  }
  foreach inst $macros {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $plan_level} {
            lappend high "[$inst getName]/[$mterm getName] [$layer getName]"
          }
        }
      }
    }
  }
  report [expr {[llength $high] == 0}] "routing.pins" \
    [expr {[llength $high] ? "signal pins above $plan_top_layer: [sample [lsort -unique $high]]" : "no signal pin above $plan_top_layer"}]
}

finish
