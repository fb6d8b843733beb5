# Lane placement
# Lane instances are found by master, and their column and row by the index in the name.

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dla_lane"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_lane(\d+)$} $name -> lane] || ![dict exists $lane_sites $lane]} {
    fail "lane instance $name has no site"
    continue
  }
  lassign [dict get $lane_sites $lane] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend placed $lane
  puts "lane $lane: $name at ([format %.3f $x], [format %.3f $y]) $orientation"
}

if {[lsort -integer $placed] ne {0 1 2 3 4 5 6 7}} {
  fail "expected lanes 0 to 7, placed [lsort -integer $placed]"
}
