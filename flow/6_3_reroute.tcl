# The sizing stage's edits on the routed database, and new wires for every signal net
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

# The router keeps every wire that it finds, so the touched nets lose theirs first.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_reroute.rpt

# Every signal wire is routed again, on the global routes, which the untouched nets keep.
# With the other wires kept, run 33 stopped with DRT-1231 (no access point) on
# scan-enable pins 10 um from every edit; cleared about each such pin and tried again in
# the same session, the router then kept 721 violations through all its passes.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "every signal wire removed ($cleared nets)"
detailed_route -output_drc $reports/reroute_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  fail "$markers router violations, see $reports/reroute_drc.rpt"
}

write_db $out/6_3_reroute.odb
stage_summary reroute "$resized cells resized, $added buffers added, $moved_loads loads moved,\
  $cleared nets routed again, $markers router violations"
