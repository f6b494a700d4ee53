# Context table macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Find the band between the partition rows
set band_bottom 0
set band_top [expr {[[$block getDieArea] dy] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}

# Stand the four banks upright in the band in two back-to-back pairs.
# The pins are on the left edge in R0, so the west macro of each pair is R0
# and the east one MY, and every pin edge faces logic.
set banks [lsort [get_cells -filter "ref_name == $::env(CONTEXT_MACRO)" -hierarchical *]]
if {[llength $banks] != 4} {
  utl::error FLW 10 "Expected four $::env(CONTEXT_MACRO) instances, found [llength $banks]."
}
set macro_master [[$block findInst [get_full_name [lindex $banks 0]]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set y [expr {($band_bottom + $band_top - $macro_height) / 2.0}]

# Put the pairs on whole sites of the rows
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Keep the west pair where release 2.0 had it, 10 um west of the die's
# centre line. Moved up to the keep-out as well, it left a clock tree whose
# partitions came 13 ps after the top's registers at SS and 4 ps before
# them at FF, which no choice of cells could close.
set west_x [expr {$die_width / 2.0 - 10.0 - 2 * $macro_width}]

# Stand the east pair in the pin-free stretch of the east partitions' band
# edge just west of their clock pin. The register file, the AHB-Lite slave
# and the completion merge reach the east partitions only through pins west
# of it, so they stay in one stretch of the band with the request steering.
set east_partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ring_stop" && [$inst getOrient] eq "R0" \
      && [[$inst getBBox] xMin] > [[$block getDieArea] dx] / 2} {
    set east_partition $inst
  }
}
if {$east_partition eq ""} {
  utl::error FLW 12 "Found no partition in the north row east of the die's centre."
}
set band_edge [[$east_partition getBBox] yMin]
set clock_x ""
set last_x ""
foreach iterm [$east_partition getITerms] {
  set box [$iterm getBBox]
  if {[$iterm getSigType] in {POWER GROUND} || [$box yMin] != $band_edge} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "clk"} {
    set clock_x [expr {[$box xMin] / double($dbu)}]
  }
}
foreach iterm [$east_partition getITerms] {
  set box [$iterm getBBox]
  set x [expr {[$box xMax] / double($dbu)}]
  if {[$iterm getSigType] in {POWER GROUND} || [$box yMin] != $band_edge || $x >= $clock_x} {
    continue
  }
  if {$last_x eq "" || $x > $last_x} {
    set last_x $x
  }
}
if {$clock_x eq "" || $last_x eq "" || $clock_x - $last_x < 2 * $macro_width} {
  utl::error FLW 11 "No stretch of [$east_partition getName]'s band edge west of its clock pin takes the east pair."
}
set east_x [expr {$core_x + round((($last_x + $clock_x) / 2.0 - $macro_width - $core_x) / $site) * $site}]
puts [format "West pair from %.3f um, east pair from %.3f um, between the band-edge pins at %.3f and %.3f um of %s" \
  $west_x $east_x $last_x $clock_x [$east_partition getName]]

set slots [list \
  [list $west_x R0] \
  [list [expr {$west_x + $macro_width}] MY] \
  [list $east_x R0] \
  [list [expr {$east_x + $macro_width}] MY]]

foreach bank $banks slot $slots {
  lassign $slot x orientation
  set name [get_full_name $bank]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f)" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
