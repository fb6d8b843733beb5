# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Blockages over a strip along each stream pin edge keep the spine's M5 and M6 straps off
# the pins. When they covered the whole 16 um register zone, its rails were fed from the
# zone's inner side only and the egress zone dropped 2.9% at the east edge. The blockages
# stop short of the rows beside the lane halos, which are cut off from the rest of the
# spine and need their own straps. They are removed once the grid is built, so that the
# pins and signal routing may use the strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set zone_blockages {}
set halo_rows [expr {ceil($macro_halo / $row_height) * $row_height}]
foreach {name box patterns} $port_register_regions {
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_width / 2} {
    set x1 [expr {$x0 + $pin_strip}]
  } else {
    set x0 [expr {$x1 - $pin_strip}]
  }
  set y0 [expr {$y0 + $halo_rows}]
  set y1 [expr {$y1 - $halo_rows}]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach layer {M5 M6} {
    lappend zone_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
  }
}

# Core grid, fed from the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn_m5
add_pdn_stripe -grid core -layer M6 {*}$pdn_m6
add_pdn_stripe -grid core -layer M7 {*}$pdn_m7 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 {*}$pdn_m8 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 {*}$pdn_m9 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the cut spacing rules, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: the M7 straps land on their M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dla_lane -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach blockage $zone_blockages {
  odb::dbObstruction_destroy $blockage
}
