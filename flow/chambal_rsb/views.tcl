# Views of the top for chip integration

# Load one corner alone, so that the view carries that corner's delays
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views
puts "views: $design from 6_final, corner $view_corner"

# Read the routed design and its constraints without driving cells, as for
# the partition's views
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(set_driving_cell|set_timing_derate)}]
close $source
set sdc_file $views/${design}_views.sdc
set target [open $sdc_file w]
puts $target [join $kept \n]
close $target
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Time with the parasitics that the top's sign-off extracts (VIEW_SPEF)
set_propagated_clock [all_clocks]
if {![info exists ::env(VIEW_SPEF)] || ![file readable $::env(VIEW_SPEF)]} {
  puts "views: ERROR $design needs the sign-off extraction in VIEW_SPEF"
  exit 1
}
read_spef $::env(VIEW_SPEF)
puts "views: parasitics $::env(VIEW_SPEF)"

# Write the timing view, then add the on-chip variation that the model
# writer leaves out of its checks (flow/scripts/view_derates.tcl)
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
source [file join [file dirname [info script]] .. scripts view_derates.tcl]
view_derate_checks $views/${design}_$view_corner.lib $::env(VIEW_CONSTRAINTS)
puts "views: wrote $views/${design}_$view_corner.lib"

# Cut holes out of a list of rectangles {x1 y1 x2 y2}
proc subtract {rectangles holes} {
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    set pieces {}
    foreach rectangle $rectangles {
      lassign $rectangle x1 y1 x2 y2
      if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        lappend pieces $rectangle
        continue
      }
      set low [expr {max($y1, $hy1)}]
      set high [expr {min($y2, $hy2)}]
      foreach piece [list [list $x1 $y1 $x2 $hy1] [list $x1 $hy2 $x2 $y2] \
                          [list $x1 $low $hx1 $high] [list $hx2 $low $x2 $high]] {
        lassign $piece px1 py1 px2 py2
        if {$px2 > $px1 && $py2 > $py1} {
          lappend pieces $piece
        }
      }
    }
    set rectangles $pieces
  }
  return $rectangles
}

proc lef_rect {rectangle dbu} {
  return "RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $dbu}]}]] ;"
}

# Write the abstract once. The writer blocks every layer in use over the
# whole die and gives the supplies M9 alone, so its supply pins and
# obstructions are replaced: obstructions up to the top signal layer with
# the keep-out open, and every strap above that layer as a supply pin.
if {$view_corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set abstract $::env(OBJECTS_DIR)/${design}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Find the keep-out, which the floorplan left as routing obstructions.
  # The block has no cells there, so the implant layers are opened over
  # the same area for the monitor's cells.
  set holes [dict create]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend holes [[$box getTechLayer] getName] $rectangle
    if {$rectangle ni $keepout} {
      lappend keepout $rectangle
    }
  }
  foreach rectangle $keepout {
    puts "views: keep-out [lef_rect $rectangle $dbu] open on [lsort [dict keys $holes]] and the implants"
  }

  # Keep the header and the signal pins, and note the blocked layers
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies $bterm
    }
  }
  set supply_names [lmap bterm $supplies {$bterm getName}]
  set source [open $abstract]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set blocked_layers {}
  set skip_to ""
  foreach line $lines {
    if {$skip_to ne ""} {
      if {$skip_to eq "END" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
        lappend blocked_layers $layer
      }
      if {[string trim $line] eq $skip_to} {
        set skip_to ""
      }
    } elseif {[regexp {^  PIN (\S+)$} $line -> pin] && $pin in $supply_names} {
      set skip_to "END $pin"
    } elseif {[string trim $line] eq "OBS"} {
      set skip_to "END"
    } elseif {$line eq "END $design"} {
      break
    } else {
      lappend kept $line
    }
  }

  # Give each supply its straps above the top signal layer
  foreach bterm $supplies {
    set name [$bterm getName]
    set use [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}]
    lappend kept "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    set straps [dict create]
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach layer [lsort [dict keys $straps]] {
      lappend kept "      LAYER $layer ;"
      foreach rectangle [dict get $straps $layer] {
        lappend kept "        [lef_rect $rectangle $dbu]"
      }
      puts "views: $name has [llength [dict get $straps $layer]] straps on $layer"
    }
    lappend kept "    END" "  END $name"
  }

  # Block the die up to the top signal layer, less the keep-out
  set die [$block getDieArea]
  set die_rectangle [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lappend kept "  OBS"
  foreach layer $blocked_layers {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
      continue
    }
    if {[$tech_layer getType] eq "IMPLANT"} {
      set open $keepout
    } elseif {[dict exists $holes $layer]} {
      set open [dict get $holes $layer]
    } else {
      set open {}
    }
    lappend kept "    LAYER $layer ;"
    foreach rectangle [subtract [list $die_rectangle] $open] {
      lappend kept "      [lef_rect $rectangle $dbu]"
    }
  }
  lappend kept "  END" "END $design" "END LIBRARY"
  set target [open $views/$design.lef w]
  puts $target [join $kept \n]
  close $target
  puts "views: wrote $views/$design.lef"
}
