# Monitor corridor ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORRIDOR_START)/6_final.odb
read_sdc $::env(CORRIDOR_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer_name $::env(CORRIDOR_LAYER)
set layer [$tech findLayer $layer_name]

proc to_dbu {values} {
  global dbu
  return [lmap value $values {expr {round($value * $dbu)}}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {rect amount} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

# The open areas: the keep-out and the corridor from it to the edge
set keepout [to_dbu $::env(KEEPOUT_AREA)]
set corridor [to_dbu $::env(CORRIDOR_AREA)]
set open_areas [list $keepout $corridor]
puts "corridor: $layer_name open over the keep-out $::env(KEEPOUT_AREA) and the corridor $::env(CORRIDOR_AREA) um"

# Wide metal needs this much room from a shape that the die may draw in the
# open areas, and the router keeps one track more
set wide_spacing [lindex [to_dbu $::env(CORRIDOR_WIDE_SPACING)] 0]
set track [lindex [to_dbu $::env(CORRIDOR_TRACK)] 0]

# Cut the supply straps that cross the open areas
# Each cut strap ends the wide-metal spacing short of the area, and keeps its
# vias to M5 and M7 outside it, so both halves stay on the grid.
set cut 0
set vias_removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach area $open_areas {
          if {$layer_name in $layers && [overlaps $rect [grow $area $wide_spacing]]} {
            odb::dbSBox_destroy $box
            incr vias_removed
            break
          }
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      foreach area $open_areas {
        set clear [grow $area $wide_spacing]
        if {![overlaps $rect $clear]} {
          continue
        }
        lassign $rect x1 y1 x2 y2
        lassign $clear cx1 cy1 cx2 cy2
        if {$y1 < $cy1 || $y2 > $cy2} {
          utl::error FLW 41 "$net_name strap at y [expr {double($y1) / $dbu}] is not wholly inside the open area's height"
        }
        set type [$box getWireShapeType]
        if {$x1 < $cx1} {
          odb::dbSBox_create $swire $layer $x1 $y1 $cx1 $y2 $type
        }
        if {$x2 > $cx2} {
          odb::dbSBox_create $swire $layer $cx2 $y1 $x2 $y2 $type
        }
        odb::dbSBox_destroy $box
        incr cut
        break
      }
    }
  }
}
puts "corridor: cut $cut supply straps and removed $vias_removed supply vias on $layer_name"

# Find the signal nets with a wire or via on the layer in the open areas,
# or within a track of them
proc net_in_areas {net areas} {
  global layer_name
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {$layer_name ni $layers} {
      continue
    }
    foreach area $areas {
      if {[overlaps $rect $area]} {
        return 1
      }
    }
  }
  return 0
}

set blocked_areas [lmap area $open_areas {grow $area $track}]
set moved {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[net_in_areas $net $blocked_areas]} {
    lappend moved $net
  }
}
puts "corridor: [llength $moved] signal nets to route again"

# Block the layer over the open areas, a track wider than them
set blockages {}
foreach area $blocked_areas {
  lappend blockages [odb::dbObstruction_create $block $layer {*}$area]
}

# Route the nets again around the blockages
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
foreach net $moved {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 42 "The corridor ECO left nets unrouted."
}

# Take the blockages out again, so that the block keeps none in the open areas
foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}

# Check that nothing of the block is left on the layer in the open areas
set left 0
foreach net [$block getNets] {
  if {[net_in_areas $net $open_areas]} {
    puts "corridor: [$net getName] still has $layer_name in an open area"
    incr left
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        foreach area $open_areas {
          if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $area]} {
            incr left
          }
        }
      }
    }
  }
}
if {$left > 0} {
  utl::error FLW 43 "$left shapes are left on $layer_name in the open areas."
}
puts "corridor: no shape on $layer_name in the open areas"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
