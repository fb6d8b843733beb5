# Spare cells beside the logic that a late change is expected to touch
#
# Each group gets the level's mix at the centre of the instances that its pattern names.
# Gate inputs and flop data inputs are tied low and every output is left open. The gates
# are dont_touch, so that repair leaves them alone. The flops are left free and hang on
# the group's clock, because a dont_touch flop stops the tree builder, and a flop on the
# tree can later be used without a new clock wire.

set spare_flavour [lindex $flavours 0]
set held {}

foreach {group pattern clock_name} $spare_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail "spare group $group: no instance matches $pattern"
  }
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} {
    fail "spare group $group: no clock net $clock_name"
  }

  # One tie cell for every 16 inputs
  set tie_cells {}
  set tie_net NULL
  set tie_inputs 0
  set index 0
  set step [expr {2 * [ord::microns_to_dbu 1.0]}]
  foreach {cell count} $spare_mix {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      fail "spare cell ${cell}_ASAP7_75t_$spare_flavour is not in the library"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${group}_[string tolower $cell]_$copy]

      # Spread on a small grid about the centre, which legalisation then snaps to rows
      set column [expr {$index % 6 - 3}]
      set row [expr {$index / 6 - 2}]
      $inst setLocation [expr {$centre_x + $column * $step}] [expr {$centre_y + $row * $step}]
      $inst setPlacementStatus PLACED
      incr index

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {$tie_net eq "NULL" || $tie_inputs == 16} {
          set tie [odb::dbInst_create $block [[ord::get_db] findMaster ${tie_low}$spare_flavour] spare_${group}_tie_$index]
          $tie setLocation $centre_x [expr {$centre_y - 3 * $step}]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block spare_${group}_low_$index]
          [$tie findITerm L] connect $tie_net
          lappend tie_cells $tie $tie_net
          set tie_inputs 0
        }
        $iterm connect $tie_net
        incr tie_inputs
      }
      if {![$master isSequential]} {
        lappend held $inst
      }
    }
  }
  lappend held {*}$tie_cells
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_${group}_*]]
  puts "spare group $group: $count cells, ties included, at ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) beside [llength $xs] instances of $pattern"
}

# Supplies first, because global connection skips a dont_touch cell
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
