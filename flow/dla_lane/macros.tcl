# SRAM placement
# The tile instances are found by master and by the tile letter in their path
# (u_tile_a and so on), since synthesis decides the rest of the name.

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_tile_([abrt])\M} $name -> tile]} {
    fail "SRAM $name belongs to no tile"
    continue
  }
  lassign [dict get $sram_sites $tile] x orientation
  place_macro -macro_name $name -location [list $x $margin_bottom] -orientation $orientation
  lappend placed $tile
  puts "SRAM tile $tile: $name at ([format %.3f $x], $margin_bottom) $orientation"
}

if {[lsort $placed] ne {a b r t}} {
  fail "expected the four tiles a b r t, placed [lsort $placed]"
}
