# Shared OpenROAD set-up for every stage

source flow/kit.tcl
source flow/$::env(LEVEL)/synthesis.tcl
source flow/$::env(LEVEL)/physical.tcl

set level $::env(LEVEL)
set out build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set out $::env(BUILD_DIR)
}
file mkdir $out/reports
set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]

# Technology, cells and macros, with Liberty for the given corners
proc read_views {corners} {
  global tech_lef sram_lef sram_lib flavours extra_lefs extra_liberty_by_corner kit_dir
  source $kit_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [kit_cell_lefs $flavours] {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lef $extra_lefs {
    read_lef $lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    # Kit cells first, because the first library sets the SDC units (ps, fF).
    foreach lib [concat [kit_liberty $corner $flavours] [list $sram_lib] [dict get $extra_liberty_by_corner $corner]] {
      read_liberty {*}$corner_args $lib
    }
  }
}

proc set_layer_parasitics {} {
  source $::kit_dir/setRC.tcl
}

# Reads the SDC and stops on any object that it names and the design lacks.
proc read_constraints {sdc} {
  tee -variable ::sdc_log [list read_sdc $sdc]
  set misses [regexp -all -line -inline {^.*(not found|STA-\d+).*$} $::sdc_log]
  if {[llength $misses] > 0} {
    fail "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc open_checkpoint {file corners} {
  read_views $corners
  read_db $file
  read_constraints $::env(SDC)
  set_layer_parasitics
}

proc fail {message} {
  puts "ERROR: $message"
  if {$::env(CHECKS) eq "fatal"} {
    exit 1
  }
}

# Stage checks

proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open_pins > 0} {
    fail "$open_pins supply pins are unconnected"
  }
}

# Every shape and placed cell on each grid must connect to its pins.
proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      fail "the $net grid is not connected: $connected"
    }
  }
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[lsearch -exact $orientations [$inst getOrient]] < 0} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    foreach {other other_rect} $boxes {
      lassign $other_rect x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $rect
  }
}

proc check_timing_setup {} {
  tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {[string trim $::setup_log] ne ""} {
    fail "timing set-up is incomplete (check_setup above)"
  }
}

proc worst_slack_ps {} {
  return [format %.0f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

proc total_negative_slack_ps {} {
  return [format %.0f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Registers behind a port, searched through buffers and at most a few other gates, and
# the cells on the way. Only the registers at the smallest depth count, so a reset that
# fans out further down is not followed. Returns {registers path_cells}.
proc port_paths {bterm depth} {
  set found {}
  set path {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set step 0} {$step < $depth && [llength $nets] > 0} {incr step} {
    set next {}
    set level_cells {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
      set net [lindex $nets $i]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        lappend level_cells $inst
        set buffer [regexp {^(BUF|HB)} [$master getName]]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $input && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            if {$buffer} {
              lappend nets [$other getNet]
            } else {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    if {[llength $found] > 0} {
      if {[info exists ::claim_port_buffers] && $::claim_port_buffers} {
        foreach inst $level_cells {
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend path $inst
          }
        }
      }
      break
    }
    lappend path {*}$level_cells
    set nets $next
  }
  return [list [lsort -unique $found] [lsort -unique $path]]
}

proc registers_near_port {bterm depth} {
  return [lindex [port_paths $bterm $depth] 0]
}

# The path of a plain port, or nothing for a control input such as m_axis_tready, which
# fans out through many gates to many registers. Those stay where their logic is.
proc plain_port_paths {bterm} {
  lassign [port_paths $bterm 3] registers path
  set counted $path
  if {[info exists ::claim_port_buffers] && $::claim_port_buffers} {
    set counted [lmap inst $path {expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? [continue] : $inst}}]
  }
  if {[llength $registers] + [llength $counted] > $::port_path_limit} {
    return {{} {}}
  }
  return [list $registers $path]
}

# Moves a cell to the point of its region nearest the pin. Detailed placement legalises it.
proc pull_to_pin {inst bterm} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return
  }
  set pin [$bterm getBBox]
  set zone [lindex [[$group getRegion] getBoundaries] 0]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$zone xMin]), [$zone xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$zone yMin]), [$zone yMax] - $height)}]
  $inst setLocation $x $y
}

# Detailed placement keeps every other cell out of a region, so the buffers and gates
# between a port and its register join the register's region. New cells from buffering
# and repair are pulled beside the pin.
proc claim_port_paths {} {
  set claimed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![is_registered_port $bterm]} {
      continue
    }
    lassign [plain_port_paths $bterm] registers path
    set group "NULL"
    foreach register $registers {
      if {[$register getGroup] ne "NULL"} {
        set group [$register getGroup]
      }
    }
    if {$group eq "NULL"} {
      continue
    }
    foreach inst $path {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        pull_to_pin $inst $bterm
        incr claimed
      }
    }
  }
  puts "port regions: $claimed cells between ports and their registers joined the regions"
}

proc is_registered_port {bterm} {
  foreach pattern $::registered_ports {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# One line for the make log
proc stage_summary {stage text} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts "SUMMARY $::level $stage: $text, ${seconds} s"
}
