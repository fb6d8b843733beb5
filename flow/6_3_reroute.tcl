# The sizing stage's edits on the routed database, and new wires for the nets they touch
source flow/common.tcl

read_views SS
read_db $out/6_2_detail_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $out/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  foreach lef [kit_cell_lefs SL] {
    read_lef $lef
  }
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before $inst [$inst getLocation]
  }
}

global_route -start_incremental

# Edits
set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::touched $net 1
    }
  }
}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    fail "sizing edit names no [string tolower $kind] '$name'"
  }
  return $object
}

set resized 0
set added 0
set moved_loads 0
set fh [open $out/6_3_resize.txt]
foreach line [split [string trim [read $fh]] \n] {
  if {$line eq ""} {
    continue
  }
  # Plain split, since instance names hold escaped brackets that list parsing would undo
  set fields [split $line " "]
  switch [lindex $fields 0] {
    size {
      lassign $fields - name master_name
      set inst [find_object Inst $name]
      $inst swapMaster [$db findMaster $master_name]
      touch_nets $inst
      dict unset placed_before $inst
      incr resized
    }
    buffer {
      lassign $fields - name master_name net_name new_net_name x y
      set net [find_object Net $net_name]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      set new_net [odb::dbNet_create $block $new_net_name]
      $new_net setSigType SIGNAL
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $new_net
      dict set touched $net 1
      dict set touched $new_net 1
      incr added
    }
    load {
      lassign $fields - buffer_name name pin
      set iterm [[find_object Inst $name] findITerm $pin]
      set new_net [[[find_object Inst $buffer_name] findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $new_net
      incr moved_loads
    }
  }
}
close $fh
global_connect

# Only new and resized cells move. The others are locked through legalisation.
foreach inst [dict keys $placed_before] {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [dict keys $placed_before] {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  fail "$violations placement violations"
}
foreach inst [dict keys $placed_before] {
  if {[dict get $placed_before $inst] ne [$inst getLocation]} {
    touch_nets $inst
  }
}

# Cells beside a pin that the router cannot reach
# A kept wire can leave a pin with no access point once the nets about it change: the lane's
# run 33 stopped with DRT-1231 on rd_data[5]'s SE pin, 10 um from every edited cell. The
# router is then run again with the wires of every signal net of the cells within
# reroute_halo of each such pin removed, and from the second try with every signal wire removed.
set reroute_halo [ord::microns_to_dbu 1.0]
set bin_size [ord::microns_to_dbu 5.0]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
}

proc clear_around {inst} {
  global bins bin_size reroute_halo
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reroute_halo}]
  set y0 [expr {[$box yMin] - $reroute_halo}]
  set x1 [expr {[$box xMax] + $reroute_halo}]
  set y1 [expr {[$box yMax] + $reroute_halo}]
  set nets {}
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins "$bx $by"]} {
        continue
      }
      foreach other [dict get $bins "$bx $by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend nets $net
          }
        }
      }
    }
  }
  return [llength [lsort -unique $nets]]
}

# The router keeps every wire that it finds, so the touched nets lose theirs first.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_reroute.rpt

set attempts 0
while {[catch {tee -variable route_log [list detailed_route -output_drc $reports/reroute_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || [incr attempts] > 3} {
    fail "detailed routing stopped: $message"
  }
  foreach {- pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      fail "detailed routing stopped at $pin, whose cell is not found"
    }
    puts "no access point on $pin: [clear_around $inst] nets about it routed again"
  }

  # In run 33 a second miss came on another scan-enable pin after the first was cleared, so
  # the second try also removes every signal wire and routes the whole level on its guides.
  if {$attempts == 1} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "every signal wire removed ($cleared nets), routed again on the global routes"
  }
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  fail "$markers router violations, see $reports/reroute_drc.rpt"
}

write_db $out/6_3_reroute.odb
stage_summary reroute "$resized cells resized, $added buffers added, $moved_loads loads moved,\
  [dict size $touched] nets routed again, $markers router violations"
