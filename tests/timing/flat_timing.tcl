# Flat set-up and hold of leery_dla with its lanes, one mode and one corner per session

source [file join [file dirname [info script]] flat_design.tcl]
read_flat_constraints
set failures {}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  if {$failed} {
    puts $log
    stop "$command: $result"
  }
  return $log
}

proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "report_parasitic_annotation names $name, which is no pin"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  return $loads
}

# Parasitics coverage
# A driver with no load gets no network from the extractor, and its delay matters to nothing,
# so it is listed and not counted.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set dangling {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counted $section $count
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
    if {[has_loads $driver]} {
      lappend unannotated "$driver ($section)"
    } else {
      lappend dangling $driver
    }
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line from report_parasitic_annotation: $line"
  }
}
if {![info exists counted] || [dict size $counted] != 2} {
  stop "report_parasitic_annotation gave no driver counts"
}
puts "parasitics: [dict get $counted unannotated] drivers unannotated and [dict get $counted {partially unannotated}] partly,\
  of which [llength $dangling] drive no load"
foreach driver $dangling {
  puts "  no load: $driver"
}
foreach driver $unannotated {
  puts "  unannotated: $driver"
}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] loaded nets without full parasitics"
}

# Timing set-up
# The functional SDC cuts every path from scan_in by name, so the heads of the scan chains
# are unconstrained in that mode on purpose. They are counted apart, and anything else fails.
set setup_log [capture {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set problems {}
set chain_heads 0
set section ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    puts $line
  } elseif {[regexp {^  (\S.*)$} $line -> object] && $section ne ""} {
    if {$mode eq "func" && [string match "*unconstrained endpoints*" $section]} {
      set starts {}
      foreach start [get_fanin -to [sta::find_pin $object] -flat -startpoints_only] {
        lappend starts [get_full_name $start]
      }
      if {[llength $starts] > 0 && [llength [lsearch -all -inline -not -glob $starts {scan_in\[*\]}]] == 0} {
        incr chain_heads
        continue
      }
      # core_rst_n may change at any time, so the func mode leaves the reset synchroniser's
      # first stage untimed on purpose.
      if {$starts eq {core_rst_n} && $object eq {u_reset_sync.meta$_DFF_P_/D}} {
        puts "check_setup: $object samples core_rst_n asynchronously, not counted"
        continue
      }
    }
    puts "  $object"
    lappend problems "$section $object"
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line from check_setup: $line"
  }
}
if {$chain_heads > 0} {
  puts "check_setup: $chain_heads scan chain heads are unconstrained behind the false path from scan_in, not counted"
}
if {[llength $problems] > 0} {
  lappend failures "check_setup found [llength $problems] unconstrained or unclocked objects"
}

# Worst paths
puts "\nSet-up, worst paths"
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
puts "\nHold, worst paths"
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# Slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    stop "slack '$value' is not a number, so nothing was timed"
  }
}
if {$setup_wns < 0} {
  lappend failures "negative set-up slack"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack"
}

if {$clocks eq "ideal"} {
  puts "NOTE: ideal clocks, so these figures hold no clock tree"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "flat_timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
