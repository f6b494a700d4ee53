# Monitor corridor after routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corridor_layer [[ord::get_db_tech] findLayer $::env(CORRIDOR_LAYER)]
set open_areas {}
foreach area [list $::env(KEEPOUT_AREA) $::env(CORRIDOR_AREA)] {
  lappend open_areas [lmap value $area {expr {round($value * $dbu)}}]
}

# Take out the routing blockages on the layer, so that the database and its
# abstract keep none in the open areas
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $corridor_layer} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $open_areas]} {
  utl::error FLW 44 "Found $removed blockages on $::env(CORRIDOR_LAYER), expected [llength $open_areas]."
}

# Check that no wire, via or strap of the block is left on the layer there
set left 0
foreach net [$block getNets] {
  set shapes {}
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$box getTechLayer]]
        }
        if {$corridor_layer in $layers} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {$corridor_layer in $layers} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach rect $shapes {
    lassign $rect x1 y1 x2 y2
    foreach area $open_areas {
      lassign $area ax1 ay1 ax2 ay2
      if {$x1 < $ax2 && $ax1 < $x2 && $y1 < $ay2 && $ay1 < $y2} {
        puts "corridor: [$net getName] has $::env(CORRIDOR_LAYER) at ([expr {double($x1) / $dbu}], [expr {double($y1) / $dbu}]) in an open area"
        incr left
      }
    }
  }
}
if {$left > 0} {
  utl::error FLW 45 "$left shapes are left on $::env(CORRIDOR_LAYER) in the open areas."
}
puts "corridor: $removed blockages taken out, no shape on $::env(CORRIDOR_LAYER) in the open areas"
