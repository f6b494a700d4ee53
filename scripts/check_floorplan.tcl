# Floorplan and scan check

# Floorplan targets
set utilization_target 52.0
set utilization_tolerance 3.0
set channel_limit 12.0
set keepout_um {70.0 68.0 90.0 88.0}
set keepout_layers {M1 M2 M3 M4 M5}
set edge_tolerance_um 0.5
set pin_clearance_um 5.0
set pin_grid_tolerance_um 0.001
set band_edge_reach_um 2.0
array set max_routing_layer {ring_stop M6 chambal_rsb M7}
array set max_supply_layer {ring_stop M6 chambal_rsb M9}

set failures 0
set checks 0

proc stop_unread {message} {
  puts "check_floorplan: ERROR $message"
  exit 2
}

proc report {check passed message} {
  global failures checks
  incr checks
  if {$passed} {
    puts "check_floorplan: PASS $check: $message"
  } else {
    puts "check_floorplan: FAIL $check: $message"
    incr failures
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop_unread "$name is not set"
  }
  return [string trim $::env($name)]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc contains {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

proc format_box {box} {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$box]
}

proc first_few {names} {
  set count [llength $names]
  if {$count <= 5} {
    return [join $names ", "]
  }
  return "[join [lrange $names 0 4] {, }] and [expr {$count - 5}] more"
}

# Name the edge of the outline nearest a box
proc nearest_edge {box outline} {
  lassign $box x1 y1 x2 y2
  lassign $outline ox1 oy1 ox2 oy2
  set distances [list west [expr {$x1 - $ox1}] east [expr {$ox2 - $x2}] \
    south [expr {$y1 - $oy1}] north [expr {$oy2 - $y2}]]
  set best ""
  set best_distance 1e30
  foreach {edge distance} $distances {
    if {$distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Give the layer and box of a port's first pin shape
proc pin_shape {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [[$shape getTechLayer] getName] [box_um $shape]]
    }
  }
  return {}
}

# List the layer and box of each routed segment of a net
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [box_um $shape]]
      }
    }
  }
  return $shapes
}

# Follow a net through buffers and inverters to the next scan stops: the
# scan input of a flop, the scan input of a hardened block, or a scan_out port
proc scan_stops {net} {
  set stops {}
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      if {$current eq "NULL" || [lsearch -exact $seen $current] >= 0} {
        continue
      }
      lappend seen $current
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
            lappend stops [list block $inst $bit]
          }
        } elseif {[is_scan_flop $master]} {
          if {$pin eq "SI"} {
            lappend stops [list flop $inst]
          }
        } elseif {[is_repeater $master]} {
          lappend next [output_net $inst]
        }
      }
    }
    set frontier $next
  }
  return $stops
}

# Trace a flop's clock pin back to a port through buffers and clock gates
proc clock_root {inst} {
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [$driver getMaster]
    if {[is_clock_gate $master]} {
      set net [input_net $driver CLK]
    } elseif {[is_repeater $master]} {
      set net [input_net $driver A]
    } else {
      return "cell [plain_name [$driver getName]]"
    }
  }
  return "none"
}

# Read the layout and the level's flow settings
# FLOORPLAN_DESIGN names the level, FLOORPLAN_DEF the placed layout with
# FLOORPLAN_LEFS its LEFs (technology first) or FLOORPLAN_ODB a database of
# OpenROAD's, and FLOORPLAN_CONFIG the level's config.mk.
set design [require_env FLOORPLAN_DESIGN]
if {![info exists max_routing_layer($design)]} {
  stop_unread "unknown design $design (ring_stop or chambal_rsb)"
}
set config [require_env FLOORPLAN_CONFIG]
puts "check_floorplan: $design, settings $config"

if {[info exists ::env(FLOORPLAN_ODB)] && $::env(FLOORPLAN_ODB) ne ""} {
  set layout $::env(FLOORPLAN_ODB)
  if {![file readable $layout] || [catch {read_db $layout} message]} {
    stop_unread "cannot read database $layout"
  }
} else {
  foreach lef [require_env FLOORPLAN_LEFS] {
    if {![file readable $lef]} {
      stop_unread "cannot read LEF $lef"
    }
    if {[catch {read_lef $lef} message]} {
      stop_unread "LEF $lef: $message"
    }
  }
  set layout [require_env FLOORPLAN_DEF]
  if {![file readable $layout]} {
    stop_unread "cannot read DEF $layout"
  }
  if {[catch {read_def $layout} message]} {
    stop_unread "DEF $layout: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop_unread "$layout holds no design"
}
if {[$block getName] ne $design} {
  stop_unread "$layout holds [$block getName], not $design"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
puts "check_floorplan: read $layout, die [format_box $die], core [format_box $core]"

if {![file readable $config]} {
  stop_unread "cannot read flow settings $config"
}
set file [open $config]
set settings [read $file]
close $file

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "ring_stop"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  }
}

# Check the starting utilization of the partition
# Count it on the floorplan's netlist, scan flops in, when the flow gives
# that layout, because placement adds repair buffers after the start.
if {$design eq "ring_stop"} {
  set cell_area 0.0
  set skipped_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
  if {[info exists ::env(FLOORPLAN_START_DEF)] && $::env(FLOORPLAN_START_DEF) ne ""} {
    set start_def $::env(FLOORPLAN_START_DEF)
    if {[catch {open $start_def} channel]} {
      stop_unread "cannot read the floorplan layout $start_def"
    }
    set in_components 0
    set counted 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        set in_components 0
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
          stop_unread "the floorplan layout names $master_name, which no LEF holds"
        }
        incr counted
        if {[$master getType] in $skipped_types} {
          continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    close $channel
    if {$counted == 0} {
      stop_unread "the floorplan layout $start_def lists no components"
    }
    puts "check_floorplan: utilization counted on $start_def ($counted components)"
  } else {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in $skipped_types} {
        continue
      }
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  lassign $core x1 y1 x2 y2
  set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {$core_area <= 0} {
    stop_unread "the core area is empty"
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "cells and macros fill %.1f%% of the core (%.0f of %.0f um2), target %.0f%% within %.0f points" \
      $utilization $cell_area $core_area $utilization_target $utilization_tolerance]
}

# Check the pin sides
# The partition's local group faces the band, which is its south edge in R0.
if {$design eq "ring_stop"} {
  set sides {
    {^(ring_in_|feedthrough_in_)} west
    {^(ring_out_|feedthrough_out_)} east
    {.} south
  }
} else {
  set sides {
    {^ring\d_in_} west
    {^ring\d_out_} east
    {^(req_|snoop\d_|partial\d_|completion_)} north
    {.} south
  }
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern expected} $sides {
    if {[regexp $pattern $name]} {
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box {}
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set box [box_um $shape]
    }
  }
  lassign [nearest_edge $box $die] edge distance
  incr pin_count
  if {$edge ne $expected || $distance > $edge_tolerance_um} {
    lappend misplaced "$name on the $edge edge, expected $expected"
  }
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] == 0 ? "$pin_count pins on their edges" : [first_few $misplaced]}]

# Check the north and south pins against the pin plan
# Strap blocking is left to the flow, which skips blocked positions, so a
# pin is held here only to its group's span, the grid and the plan's order,
# and to the macro fronts and corners where the plan sets them.
set plan_file [require_env FLOORPLAN_PIN_PLAN]
if {![file readable $plan_file]} {
  stop_unread "cannot read the pin plan $plan_file"
}
if {[catch {source $plan_file} message]} {
  stop_unread "pin plan $plan_file: $message"
}
foreach name {pin_plan_layer pin_plan_origin pin_plan_pitch pin_plan_groups pin_plan_clocks} {
  if {![info exists $name]} {
    stop_unread "the pin plan $plan_file sets no $name"
  }
}
if {[info procs pin_plan_ports] eq ""} {
  stop_unread "the pin plan $plan_file defines no pin_plan_ports"
}
if {[llength $pin_plan_groups] == 0 || [llength $pin_plan_groups] % 5 != 0} {
  stop_unread "the pin plan's groups are not a list of group, edge, first, last and ports"
}
set plan_edges {}
foreach {group edge first last entries} $pin_plan_groups {
  if {$edge ni {north south}} {
    stop_unread "the pin plan puts $group on the $edge edge, and only north and south groups can be checked"
  }
  if {$edge ni $plan_edges} {
    lappend plan_edges $edge
  }
}
set group_count [expr {[llength $pin_plan_groups] / 5}]
set tolerance $pin_grid_tolerance_um
puts "check_floorplan: pin plan $plan_file, $group_count groups on $pin_plan_layer at the [join $plan_edges { and }] [expr {[llength $plan_edges] == 1 ? {edge} : {edges}}]"

# Find the ports that the plan leaves out
# The top's plan names none, so its ring ports are taken as left out.
if {[info exists pin_plan_other_edges]} {
  set left_out $pin_plan_other_edges
} else {
  set left_out {^ring\d_}
}

# List the macro fronts on the plan's edges
set fronts {}
if {[info exists pin_plan_macro_clearance]} {
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign [nearest_edge $box $die] edge distance
    if {$edge in $plan_edges} {
      lappend fronts [list [plain_name [$inst getName]] $edge \
        [expr {[lindex $box 0] - $pin_plan_macro_clearance}] [expr {[lindex $box 2] + $pin_plan_macro_clearance}]]
    }
  }
  puts "check_floorplan: [llength $fronts] macro fronts on the plan's edges, clearance $pin_plan_macro_clearance um"
}

# Find each pin's layer, nearest edge and x centre
set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_shape $bterm]
  if {$shape eq {}} {
    continue
  }
  lassign $shape layer box
  lassign [nearest_edge $box $die] edge distance
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  dict set placed [$bterm getName] [list $layer $edge $distance $x]
}

# Hold each group's pins to its edge, span, grid and order
set offenders {}
set group_of [dict create]
set planned 0
foreach {group edge first last entries} $pin_plan_groups {
  set ports [pin_plan_ports $entries]
  set previous ""
  foreach name $ports {
    dict lappend group_of $name $group
    if {[$block findBTerm $name] eq "NULL"} {
      lappend offenders "$name of $group is no port"
      continue
    }
    if {![dict exists $placed $name]} {
      lappend offenders "$name of $group has no pin"
      continue
    }
    lassign [dict get $placed $name] layer pin_edge distance x
    incr planned
    if {$pin_edge ne $edge || $distance > $tolerance} {
      lappend offenders [format "%s of %s stands %.3f um inside the %s edge, expected on the %s boundary" \
        $name $group $distance $pin_edge $edge]
    }
    if {$layer ne $pin_plan_layer} {
      lappend offenders "$name of $group is on $layer, expected $pin_plan_layer"
    }
    if {$x < $first - $tolerance || $x > $last + $tolerance} {
      lappend offenders [format "%s at %.3f um is outside %s's span %.3f to %.3f um" $name $x $group $first $last]
    }
    set slot [expr {round(($x - $pin_plan_origin) / $pin_plan_pitch)}]
    if {abs($x - $pin_plan_origin - $slot * $pin_plan_pitch) > $tolerance} {
      lappend offenders [format "%s at %.3f um is off the pin grid" $name $x]
    }
    if {$previous ne "" && $x - [lindex $previous 1] < $tolerance} {
      lappend offenders [format "%s at %.3f um is not east of %s at %.3f um" $name $x {*}$previous]
    }
    set previous [list $name $x]

    # Keep the pin clear of the corners and of the macro fronts
    if {[info exists pin_plan_corner] && ($x < [lindex $die 0] + $pin_plan_corner - $tolerance
        || $x > [lindex $die 2] - $pin_plan_corner + $tolerance)} {
      lappend offenders [format "%s at %.3f um is within %.1f um of a corner" $name $x $pin_plan_corner]
    }
    foreach front $fronts {
      lassign $front macro front_edge low high
      if {$front_edge eq $pin_edge && $x > $low + $tolerance && $x < $high - $tolerance} {
        lappend offenders [format "%s at %.3f um is within %.1f um of the front of %s" \
          $name $x $pin_plan_macro_clearance $macro]
      }
    }
  }

  # Count the pins in the span, whichever ports they belong to
  set in_span 0
  dict for {name pin} $placed {
    lassign $pin layer pin_edge distance x
    if {$pin_edge eq $edge && $x >= $first - $tolerance && $x <= $last + $tolerance} {
      incr in_span
    }
  }
  if {$in_span != [llength $ports]} {
    lappend offenders "$group's span holds $in_span pins, expected [llength $ports]"
  }
}

# Find pins that share a position
set positions [dict create]
dict for {name pin} $placed {
  lassign $pin layer pin_edge distance x
  if {$pin_edge in $plan_edges} {
    dict lappend positions "$pin_edge [expr {round($x / $tolerance)}]" $name
  }
}
dict for {position names} $positions {
  if {[llength $names] > 1} {
    lappend offenders "[join $names { and }] share a position on the [lindex $position 0] edge"
  }
}

# Find ports in no group or in several
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $group_of $name]} {
    if {[llength [dict get $group_of $name]] > 1} {
      lappend offenders "$name is in groups [join [dict get $group_of $name] { and }]"
    }
  } elseif {![regexp $left_out $name]} {
    lappend offenders "$name is in no group"
  } elseif {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] in $plan_edges} {
    lappend offenders "$name is on the [lindex [dict get $placed $name] 1] edge"
  }
}

# Keep the grid positions beside each clock pin free of other pins
foreach clock $pin_plan_clocks {
  if {![dict exists $placed $clock]} {
    lappend offenders "clock $clock has no pin"
    continue
  }
  lassign [dict get $placed $clock] layer clock_edge distance clock_x
  dict for {name pin} $placed {
    lassign $pin layer pin_edge distance x
    if {$name ne $clock && $pin_edge eq $clock_edge && abs(abs($x - $clock_x) - $pin_plan_pitch) <= $tolerance} {
      lappend offenders [format "%s at %.3f um stands beside clock %s" $name $x $clock]
    }
  }
}

set clear_text ""
if {[info exists pin_plan_macro_clearance]} {
  append clear_text ", $pin_plan_macro_clearance um from [llength $fronts] macro fronts"
}
if {[info exists pin_plan_corner]} {
  append clear_text ", $pin_plan_corner um from the corners"
}
report pin_plan [expr {[llength $offenders] == 0}] \
  [expr {[llength $offenders] == 0 ? "$planned pins in $group_count groups on the $pin_plan_layer grid in plan order, clocks [join $pin_plan_clocks { and }] clear$clear_text" : "[llength $offenders] [expr {[llength $offenders] == 1 ? {fault} : {faults}}]: [first_few $offenders]"}]

# Check that every macro's pin edge faces the logic
# A strip in front of the pin edge must lie in the core, clear of other
# macros, blocks and placement blockages. The partition's macros also stand
# on its band-facing edge.
set obstacles {}
foreach inst [concat $macros $partitions] {
  lappend obstacles [list [$inst getName] [box_um [$inst getBBox]]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [list blockage [box_um [$blockage getBBox]]]
  }
}
set facing {}
foreach inst $macros {
  set name [plain_name [$inst getName]]
  set outline [box_um [$inst getBBox]]
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [box_um [$iterm getBBox]]
    if {$pin_box eq {}} {
      set pin_box $box
    } else {
      lassign $pin_box a b c d
      lassign $box e f g h
      set pin_box [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
  }
  if {$pin_box eq {}} {
    lappend facing "$name has no signal pins"
    continue
  }
  lassign $outline x1 y1 x2 y2
  lassign $pin_box px1 py1 px2 py2
  set depth $pin_clearance_um
  if {abs($px1 - $x1) < 0.01 && $px2 - $px1 < $x2 - $x1 - 0.01} {
    set edge west
    set strip [list [expr {$x1 - $depth}] $y1 $x1 $y2]
  } elseif {abs($px2 - $x2) < 0.01 && $px2 - $px1 < $x2 - $x1 - 0.01} {
    set edge east
    set strip [list $x2 $y1 [expr {$x2 + $depth}] $y2]
  } elseif {abs($py1 - $y1) < 0.01} {
    set edge south
    set strip [list $x1 [expr {$y1 - $depth}] $x2 $y1]
  } else {
    set edge north
    set strip [list $x1 $y2 $x2 [expr {$y2 + $depth}]]
  }
  set blocked ""
  if {![contains $core $strip]} {
    set blocked "the core edge"
  }
  foreach obstacle $obstacles {
    lassign $obstacle other box
    if {$other ne [$inst getName] && [overlaps $strip $box]} {
      set blocked [plain_name $other]
    }
  }
  puts [format "check_floorplan:   %s %s at %s, pins on its %s edge" $name [$inst getOrient] \
    [format_box $outline] $edge]
  if {$blocked ne ""} {
    lappend facing "$name faces $blocked with its $edge pin edge"
  }
  if {$design eq "ring_stop" && $y1 - [lindex $core 1] > $band_edge_reach_um} {
    lappend facing [format "%s stands %.2f um off the band-facing edge" $name [expr {$y1 - [lindex $core 1]}]]
  }
}
set placement_text [expr {$design eq "ring_stop" ? ", along the band-facing edge" : ""}]
report macros [expr {[llength $facing] == 0}] \
  [expr {[llength $facing] == 0 ? "[llength $macros] macros face the logic with their pin edge$placement_text" : [first_few $facing]}]

# Check the partitions' rows, orientation and channels
if {$design eq "chambal_rsb"} {
  set wrong {}
  if {[llength $partitions] != 4} {
    lappend wrong "[llength $partitions] partitions, expected 4"
  }
  foreach inst $partitions {
    set name [plain_name [$inst getName]]
    if {![regexp {(\d+)$} $name -> ring]} {
      lappend wrong "$name has no ring number"
      continue
    }
    set expected [expr {$ring < 2 ? "R0" : "MX"}]
    puts "check_floorplan:   $name [$inst getOrient] at [format_box [box_um [$inst getBBox]]]"
    if {[$inst getOrient] ne $expected} {
      lappend wrong "$name is [$inst getOrient], expected $expected"
    }
  }
  report partition_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "north row R0, south row MX" : [first_few $wrong]}]

  set channels {}
  set wide {}
  foreach {west east} {0 1 2 3} {
    set west_inst [$block findInst u_ring_stop$west]
    set east_inst [$block findInst u_ring_stop$east]
    if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
      lappend wide "u_ring_stop$west or u_ring_stop$east is missing"
      continue
    }
    set west_box [box_um [$west_inst getBBox]]
    set east_box [box_um [$east_inst getBBox]]
    set width [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    lappend channels [format "%.2f" $width]
    if {$width < 0 || $width > $channel_limit} {
      lappend wide [format "u_ring_stop%s to u_ring_stop%s %.2f um" $west $east $width]
    }
  }
  report channels [expr {[llength $wide] == 0}] \
    [expr {[llength $wide] == 0 ? "[join $channels { and }] um, at most $channel_limit" : [first_few $wide]}]
}

# Check the monitor keep-out
if {$design eq "chambal_rsb"} {
  set problems {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout_um]} {
      lappend problems "cell [plain_name [$inst getName]] inside"
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [contains [box_um [$blockage getBBox]] $keepout_um]} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    lappend problems "no placement blockage covers it"
  }
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [contains [box_um $box] $keepout_um]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no $layer blockage covers it"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $keepout_layers && [overlaps [box_um $shape] $keepout_um]} {
          lappend problems "[$net getName] has [$layer getName] metal inside"
          break
        }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer box
      if {$layer in $keepout_layers && [overlaps $box $keepout_um]} {
        lappend problems "[$net getName] is routed across it on $layer"
        break
      }
    }
  }
  report keepout [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "[format_box $keepout_um] empty, placement and $keepout_layers blocked" : [first_few [lsort -unique $problems]]}]
}

# Check the scan chains
set chains {}
set chain_faults {}
set chained_flops [dict create]
set ends [dict create]
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach bterm [lsort -dictionary $scan_inputs] {
  set start [$block findBTerm $bterm]
  set net [$start getNet]
  set flops {}
  set roots {}
  set blocks 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set stops [scan_stops $net]
    if {[llength $stops] == 0} {
      lappend chain_faults "$bterm ends before a scan_out"
      break
    }
    if {[llength $stops] > 1} {
      lappend chain_faults "$bterm branches after [llength $flops] flops"
      break
    }
    lassign [lindex $stops 0] kind object bit
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "block"} {
      incr blocks
      set net [input_net $object "scan_out\[$bit\]"]
    } else {
      set name [plain_name [$object getName]]
      if {[dict exists $chained_flops $name]} {
        lappend chain_faults "$bterm meets $name a second time"
        break
      }
      dict set chained_flops $name $bterm
      lappend flops $name
      set root [clock_root $object]
      if {[lsearch -exact $roots $root] < 0} {
        lappend roots $root
      }
      set net [output_net $object]
    }
  }
  if {$end eq ""} {
    continue
  }
  if {[dict exists $ends $end]} {
    lappend chain_faults "$bterm and [dict get $ends $end] both end at $end"
  }
  dict set ends $end $bterm
  if {[llength $flops] == 0 && $blocks == 0} {
    lappend chain_faults "$bterm reaches $end through no scan flop"
  }
  if {[llength $roots] > 1} {
    lappend chain_faults "$bterm mixes clocks [join $roots { and }]"
  }
  foreach edge_flop [list [lindex $flops 0] [lindex $flops end]] {
    if {$edge_flop ne "" && [regexp {sync[^./]*[./]meta} $edge_flop]} {
      lappend chain_faults "$bterm starts or ends on synchronizer stage $edge_flop"
    }
  }
  set route {}
  if {[llength $flops] == 1} {
    lappend route "1 flop on [join $roots { and }]"
  } elseif {[llength $flops] > 1} {
    lappend route "[llength $flops] flops on [join $roots { and }]"
  }
  if {$blocks > 0} {
    lappend route "through $blocks partition"
  }
  puts "check_floorplan:   $bterm -> $end: [join $route {, }]"
  lappend chains $bterm
}
set loose {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && ![dict exists $chained_flops [plain_name [$inst getName]]]} {
    lappend loose [plain_name [$inst getName]]
  }
}
if {[llength $loose] > 0} {
  lappend chain_faults "[llength $loose] scan flops on no chain, such as [lindex $loose 0]"
}
if {[llength $chains] == 0 && [llength $chain_faults] == 0} {
  lappend chain_faults "no scan_in port"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] == 0 ? "[llength $chains] chains, [dict size $chained_flops] flops, one clock each" : [first_few $chain_faults]}]

# Check the routing layers
set expected_layer $max_routing_layer($design)
set layer_faults {}
if {[regexp -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $settings -> setting]} {
  if {$setting ne $expected_layer} {
    lappend layer_faults "MAX_ROUTING_LAYER is $setting, expected $expected_layer"
  }
} else {
  lappend layer_faults "MAX_ROUTING_LAYER is not set in $config"
}
set signal_limit [[$tech findLayer $expected_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $max_supply_layer($design)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend layer_faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_limit} {
        lappend layer_faults "[$net getName] has metal on [$layer getName]"
        break
      }
    }
  }
  foreach shape [wire_shapes $net] {
    set layer [lindex $shape 0]
    if {[[$tech findLayer $layer] getRoutingLevel] > $signal_limit} {
      lappend layer_faults "[$net getName] is routed on $layer"
      break
    }
  }
}
report routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] == 0 ? "signals up to $expected_layer, supplies up to $max_supply_layer($design)" : [first_few [lsort -unique $layer_faults]]}]

# Sum up
puts "check_floorplan: $design [expr {$checks - $failures}] of $checks checks passed"
if {$failures > 0} {
  exit 1
}
exit 0
