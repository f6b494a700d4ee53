# Monitor corridor in the floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corridor_layer [[ord::get_db_tech] findLayer $::env(CORRIDOR_LAYER)]
set wide_spacing [expr {round($::env(CORRIDOR_WIDE_SPACING) * $dbu)}]
set track [expr {round($::env(CORRIDOR_TRACK) * $dbu)}]

# The open areas: the keep-out and the corridor from it to the west edge
set open_areas {}
foreach area [list $::env(KEEPOUT_AREA) $::env(CORRIDOR_AREA)] {
  lappend open_areas [lmap value $area {expr {round($value * $dbu)}}]
}

# Cut the supply straps that cross the open areas
# Each cut strap ends the wide-metal spacing short of the area and loses its
# vias there, so both halves keep their vias to M5 and M7 outside it.
set cut 0
set vias_removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach area $open_areas {
        lassign $area ax1 ay1 ax2 ay2
        set clear [list [expr {$ax1 - $wide_spacing}] [expr {$ay1 - $wide_spacing}] \
          [expr {$ax2 + $wide_spacing}] [expr {$ay2 + $wide_spacing}]]
        lassign $rect x1 y1 x2 y2
        lassign $clear cx1 cy1 cx2 cy2
        if {!($x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2)} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {$corridor_layer in [list [$via getBottomLayer] [$via getTopLayer]]} {
            odb::dbSBox_destroy $box
            incr vias_removed
          }
          break
        }
        if {[$box getTechLayer] ne $corridor_layer} {
          break
        }
        if {$y1 < $cy1 || $y2 > $cy2} {
          utl::error FLW 41 "$net_name strap at y [expr {double($y1) / $dbu}] um does not lie wholly within an open area's height."
        }
        set type [$box getWireShapeType]
        if {$x1 < $cx1} {
          odb::dbSBox_create $swire $corridor_layer $x1 $y1 $cx1 $y2 $type
        }
        if {$x2 > $cx2} {
          odb::dbSBox_create $swire $corridor_layer $cx2 $y1 $x2 $y2 $type
        }
        odb::dbSBox_destroy $box
        incr cut
        break
      }
    }
  }
}
puts "corridor: cut $cut supply straps and removed $vias_removed supply vias on $::env(CORRIDOR_LAYER)"

# Block the layer over the open areas, a track wider, until routing ends
foreach area $open_areas {
  lassign $area x1 y1 x2 y2
  odb::dbObstruction_create $block $corridor_layer [expr {$x1 - $track}] [expr {$y1 - $track}] \
    [expr {$x2 + $track}] [expr {$y2 + $track}]
}
puts "corridor: $::env(CORRIDOR_LAYER) blocked over the keep-out $::env(KEEPOUT_AREA) and the corridor $::env(CORRIDOR_AREA) um"
