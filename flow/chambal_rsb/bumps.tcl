# Bump sites and supply checks

# Free the channels for the ring wires
foreach blockage $::channel_blockages {
  odb::dbObstruction_destroy $blockage
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_width 15.0

# Feed each bump along every M9 strap of its rail that lies wholly under its
# pad. The drop analysis feeds a point as wide as the strap, and one point a
# strap fed each bump through only two squares of M9, so the points stand
# 3.2 um apart along the strap, as far as the pad reaches.
set feed_step 3.2
set report [open $::env(REPORTS_DIR)/bumps.txt w]
puts $report "# net x_um y_um, bump centres, then feed points on M9 under each pad"
foreach bump $::bump_sites {
  puts $report [format "bump %s %.3f %.3f" {*}$bump]
}
set feed_points 0
foreach bump $::bump_sites {
  lassign $bump net x y
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set reach [expr {($pad_width - [$wire getDX] / double($dbu)) / 2}]
      if {abs($strap_x - $x) > $reach} {
        continue
      }
      for {set step [expr {-int($reach / $feed_step)}]} {$step * $feed_step <= $reach} {incr step} {
        set feed_y [expr {$y + $step * $feed_step}]
        if {[$wire yMin] <= $feed_y * $dbu && [$wire yMax] >= $feed_y * $dbu} {
          puts $report [format "feed %s M9 %.3f %.3f" $net $strap_x $feed_y]
          incr feed_points
        }
      }
    }
  }
}
close $report
puts "[llength $::bump_sites] bumps with $feed_points feed points on M9, listed in bumps.txt"

# Fail on a supply shape that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
