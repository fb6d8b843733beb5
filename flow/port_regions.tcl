# Port registers are kept in a band beside their pins, with the gates between pin and
# register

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
    foreach inst [concat {*}[plain_port_paths $bterm]] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr members
      }
    }
  }
  # Registers that the settings add to a region by name, beyond the port paths
  if {[info exists port_region_registers] && [dict exists $port_region_registers $name]} {
    foreach pattern [dict get $port_region_registers $name] {
      set found 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          incr found
          if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
          }
        }
      }
      if {$found == 0} {
        fail "no instance matches $pattern, named for region $name"
      }
    }
  }
  puts "region $name: $members port registers and gates in ([join $box {, }])"
}
