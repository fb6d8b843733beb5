# Lane power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 offset is the first, in steps of one M5 track, at which no strap pair straddles
# an SRAM edge. A strap across the edge would miss the ends of the SRAM's M4 bars and get
# no vias.
array set m5 [string map {- {}} $pdn_m5]
set pair_width [expr {2 * $m5(width) + $m5(spacing)}]
set sram_edges {}
dict for {tile site} $sram_sites {
  set x [lindex $site 0]
  lappend sram_edges $x [expr {$x + $sram_width}]
}
for {set m5_offset 0.0} {$m5_offset < $m5(pitch)} {set m5_offset [expr {$m5_offset + 0.048}]} {
  set straddles 0
  for {set x [expr {$margin_x + $m5_offset}]} {$x < $margin_x + $core_width} {set x [expr {$x + $m5(pitch)}]} {
    foreach edge $sram_edges {
      if {$x - 0.1 < $edge && $edge < $x + $pair_width + 0.1} {
        incr straddles
      }
    }
  }
  if {$straddles == 0} {
    break
  }
}
if {$straddles > 0} {
  fail "no M5 strap offset clears the SRAM edges"
}
set m5_offset [format %.3f $m5_offset]
puts "M5 strap offset $m5_offset um"

# Core grid, with the M6 straps as the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$pdn_m5 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 {*}$pdn_m6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply bars (M4) to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
