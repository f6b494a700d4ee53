# Band-facing pins by the pin plan

source [file join [file dirname [info script]] pin_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set plan_layer [[[ord::get_db] getTech] findLayer $::pin_plan_layer]
set pin_width [expr {[$plan_layer getWidth] / double($dbu)}]

# Find the straps on the pin layer
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $plan_layer} {
        continue
      }
      lappend straps [list [$shape xMin] [$shape xMax]]
    }
  }
}
puts "band pins: [llength $straps] shapes on $::pin_plan_layer"

# Find the fronts of the macros on the edge
set fronts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend fronts [list [expr {[$box xMin] / double($dbu) - $::pin_plan_macro_clearance}] \
    [expr {[$box xMax] / double($dbu) + $::pin_plan_macro_clearance}]]
}

# Count in database units, so that a gap of exactly the clearance is free
proc position_free {x straps reach dbu} {
  set x [expr {round($x * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  foreach strap $straps {
    lassign $strap low high
    if {$x + $reach > $low && $x - $reach < $high} {
      return 0
    }
  }
  return 1
}

# Place each group's pins in order from its first position
set placed_pins 0
foreach {group edge first last entries} $::pin_plan_groups {
  if {$edge ne "south"} {
    utl::error FLW 931 "Group $group is on the $edge edge; the partition's plan has the south edge only."
  }
  set slot [expr {round(($first - $::pin_plan_origin) / $::pin_plan_pitch)}]
  set x [expr {$::pin_plan_origin + $slot * $::pin_plan_pitch}]
  if {abs($x - $first) > 0.0005} {
    utl::error FLW 932 "Group $group starts at $first um, off the pin grid."
  }
  foreach name [pin_plan_ports $entries] {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 933 "Group $group names $name, which is no port."
    }
    while {![position_free $x $straps [expr {$pin_width / 2 + $::pin_plan_clearance}] $dbu]} {
      incr slot
      set x [expr {$::pin_plan_origin + $slot * $::pin_plan_pitch}]
    }
    if {$x > $last + 0.0005} {
      utl::error FLW 934 "Group $group runs past its last position $last um at $name."
    }
    if {$x < $::pin_plan_corner || $x > $die_width - $::pin_plan_corner} {
      utl::error FLW 935 "$name of $group at $x um is within $::pin_plan_corner um of a corner."
    }
    foreach front $fronts {
      if {$x > [lindex $front 0] && $x < [lindex $front 1]} {
        utl::error FLW 936 "$name of $group at $x um stands in front of a macro."
      }
    }
    place_pin -pin_name $name -layer $::pin_plan_layer -location [list $x [expr {$::pin_plan_depth / 2}]] \
      -pin_size [list $pin_width $::pin_plan_depth] -force_to_die_boundary
    incr slot
    set x [expr {$::pin_plan_origin + $slot * $::pin_plan_pitch}]
    incr placed_pins
  }
  puts [format "band pins: %-12s %8.3f to %8.3f um, %d pins" $group $first [expr {$x - $::pin_plan_pitch}] \
    [llength [pin_plan_ports $entries]]]
  if {abs($x - $::pin_plan_pitch - $last) > 0.0005} {
    utl::error FLW 937 "Group $group ends before its last position $last um."
  }
}
puts "band pins: placed $placed_pins pins by the pin plan"

# Leave nothing to the pin placer
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 938 "[llength $unplaced] ports are in no group of the pin plan, such as [lindex $unplaced 0]."
}
