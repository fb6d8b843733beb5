# Clock insertion and skew over leery_dla and its lanes together, SS corner, functional mode

set ::env(MODE) func
set ::env(CORNER) SS
source [file join [file dirname [info script]] flat_design.tcl]

# Targets (ps)
# Insertion and skew are the specification's limits over both levels. The shares split the
# derated insertion between the top (core_clk port to u_laneN/core_clk) and a lane (its pin to
# its registers).
set limits [dict create \
  insertion [setting INSERTION_LIMIT 595] \
  skew [setting SKEW_LIMIT 100] \
  top_share [setting TOP_SHARE_LIMIT 300] \
  lane_share [setting LANE_SHARE_LIMIT 250]]
dict for {name value} $limits {
  if {![string is double -strict $value] || $value <= 0} {
    stop "the $name limit '$value' is no positive number"
  }
}
set failures {}

# Tree in the netlist
# A built tree leaves only buffers on the port nets, so a register there means no tree.
# Such a netlist is timed with ideal clocks, because one unbuffered net to every register
# gives nanoseconds of meaningless delay and takes many minutes.
set register_names [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set register_names [get_full_name $pin] 1
}
set port_nets [concat {core_clk fabric_clk} [lmap lane $lanes {string cat $lane/core_clk}]]
set bare {}
foreach name $port_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    stop "no net $name"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[dict exists $register_names [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {[llength $bare] > 0} {
  puts "tree: [llength $bare] register clock pins sit on the clock port nets, the first [lindex $bare 0]"
  set clocks ideal
}
read_flat_constraints
sta::worst_slack -max

# Latency
# A register's active edge comes from its clock-to-output arc. A clock gate, whose output
# drives further clock pins, is no sink and has no active edge.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Late (derated) clock arrival of one edge at a pin, less its source edge time, by clock in ps
proc latencies {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    # The stored arrival of an ideal clock still holds the wire and cell delays, which the
    # reports replace by the ideal latency, zero here.
    set latency 0.0
    if {$kind eq "prop"} {
      set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set latency [sta::time_sta_ui [expr {[$path arrival] - $source}]]
    }
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

proc stats {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set min [tcl::mathfunc::min {*}$values]
  return [dict create max $max min $min mean [expr {$sum / [llength $values]}] skew [expr {$max - $min}] count [llength $values]]
}

proc describe {label values} {
  set figures [stats $values]
  puts [format "  %-30s %7d pins  max %7.1f  min %7.1f  mean %7.1f  skew %7.1f ps" $label \
    [dict get $figures count] [dict get $figures max] [dict get $figures min] [dict get $figures mean] [dict get $figures skew]]
  return $figures
}

# Register clock pins by clock and level
set sinks [dict create]
set gates 0
foreach pin [sta::all_registers -clock_pins] {
  set edge [active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    incr gates
    continue
  }
  set name [get_full_name $pin]
  set level top
  if {[regexp {^([^/]+)/} $name -> head] && $head in $lanes} {
    set level $head
  }
  dict for {clock latency} [latencies $pin $edge] {
    dict lappend sinks $clock $level $latency
  }
}
foreach clock {core_clk fabric_clk} {
  if {![dict exists $sinks $clock]} {
    stop "no register clock pin reached by $clock"
  }
}

# SRAM clock pins
set sram_latencies {}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set pin [sta::find_pin [get_full_name $inst]/clk]
  dict for {clock latency} [latencies $pin rise] {
    lappend sram_latencies $latency
  }
}

# Lane pins
# The hierarchical pin has no timing node once the parasitics are stitched. Its arrival is
# taken at the lane's first loads on the pin's net, which bounds it from above, and the driver
# in the top bounds it from below.
set pin_latency [dict create]
set driver_latency [dict create]
foreach lane $lanes {
  set loads {}
  set drivers {}
  foreach pin [get_pins -quiet -of_objects [get_nets $lane/core_clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    dict for {clock latency} [latencies $pin rise] {
      if {$clock eq "core_clk"} {
        lappend loads $latency
      }
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend drivers [$edge from_pin]
      }
    }
    $edges finish
  }
  if {![llength $loads] || ![llength $drivers]} {
    stop "no clocked load or driver on $lane/core_clk"
  }
  dict set pin_latency $lane [tcl::mathfunc::min {*}$loads]
  set driver [lindex $drivers 0]
  set driven [latencies $driver rise]
  dict set driver_latency $lane [expr {[dict exists $driven core_clk] ? [dict get $driven core_clk] : 0.0}]
}

# Report
puts "\nClock latency at SS, late arrivals with the SDC's derates and the BUFx8 driver on each clock port"
if {$gates > 0} {
  puts "core_clk registers ($gates clock gates are no sinks and are left out)"
} else {
  puts "core_clk registers"
}
set everything {}
set top_registers {}
foreach {level latency} [dict get $sinks core_clk] {
  lappend everything $latency
  if {$level eq "top"} {
    lappend top_registers $latency
  }
}
set all_figures [describe "top and lanes" $everything]
if {[llength $top_registers]} {
  describe "top registers" $top_registers
}

puts "\nTop share, core_clk port to each lane pin (first lane load, top driver below it)"
set top_share 0.0
set lane_share 0.0
foreach lane $lanes {
  set registers {}
  foreach {level latency} [dict get $sinks core_clk] {
    if {$level eq $lane} {
      lappend registers $latency
    }
  }
  if {![llength $registers]} {
    stop "no core_clk register found in $lane"
  }
  set pin [dict get $pin_latency $lane]
  set share [expr {[tcl::mathfunc::max {*}$registers] - $pin}]
  set top_share [expr {max($top_share, $pin)}]
  set lane_share [expr {max($lane_share, $share)}]
  puts [format "  %-8s pin %7.1f ps (driver %7.1f ps)  registers max %7.1f min %7.1f  lane share %7.1f ps" $lane \
    $pin [dict get $driver_latency $lane] [tcl::mathfunc::max {*}$registers] [tcl::mathfunc::min {*}$registers] $share]
}

puts "\nSRAM clock pins, tapped early on purpose and left out of the skew"
if {[llength $sram_latencies]} {
  describe "fakeram_256x128 clk" $sram_latencies
} else {
  puts "  none found"
}

puts "\nfabric_clk registers, for information"
set fabric_registers {}
foreach {level latency} [dict get $sinks fabric_clk] {
  lappend fabric_registers $latency
}
describe "top" $fabric_registers

# Verdict
set insertion [dict get $all_figures max]
set skew [dict get $all_figures skew]
if {[llength $bare] > 0} {
  lappend failures "no propagated clock tree, registers sit on the clock port nets"
} elseif {$clocks eq "ideal"} {
  lappend failures "no propagated clock tree, clocks are ideal"
} elseif {$insertion <= 0} {
  lappend failures "no propagated clock tree, zero latency"
}
foreach {name value} [list insertion $insertion skew $skew top_share $top_share lane_share $lane_share] {
  if {$value > [dict get $limits $name]} {
    lappend failures [format "%s %.1f ps over its limit of %s ps" [string map {_ " "} $name] $value [dict get $limits $name]]
  }
}
puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "clock_tree: insertion %.1f ps, skew %.1f ps, top share %.1f ps, lane share %.1f ps, %s" \
  $insertion $skew $top_share $lane_share $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
