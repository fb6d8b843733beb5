# Port registers are kept in a band beside their pins
# Each region is inclusive: its registers must stay inside, and other cells may use the
# room that is left.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name box patterns} $port_register_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach bterm [$block getBTerms] {
    if {![is_registered_port $bterm]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach inst [registers_near_port $bterm 3] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "region $name: $members port registers in ([join $box {, }])"
}
