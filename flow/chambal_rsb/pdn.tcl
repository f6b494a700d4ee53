# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bumps out as the die's bump map does: a square array at a 35 um
# pitch, centred on the die, with VDD and VSS alternating like a
# checkerboard, so that the bumps of one rail stand 49.5 um apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 35.0
set columns [expr {int([$die dx] / $dbu / $bump_pitch)}]
set rows [expr {int([$die dy] / $dbu / $bump_pitch)}]
set first_x [expr {([$die dx] / double($dbu) - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {([$die dy] / double($dbu) - ($rows - 1) * $bump_pitch) / 2}]
set ::bump_sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    lappend ::bump_sites [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}
puts [format "Bumps: %d x %d at a %.1f um pitch, the first (VDD) at (%.3f, %.3f) um" \
  $columns $rows $bump_pitch $first_x $first_y]

# Lay six VDD and VSS pairs of M8 and M9 straps into every bump pitch,
# centred a quarter pitch to either side of each bump, so that each rail has
# two straps wholly under every pad. M9 has 0.4 ohm a square, so the straps
# are as wide as the deck's 1.0 um spacing of wide metal allows at this
# pitch (1.89 um, under its 2.0 um limit). The pitch is rounded down to
# 2 nm, because pdngen refuses a pitch below twice the rounded width and
# spacing. pdngen measures the offset to the centre of the first strap.
set mesh_width 1.89
set mesh_pitch [expr {floor($bump_pitch / 6 * 500) / 500}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($first_x + $mesh_pitch / 4 - [$core xMin] / double($dbu), $mesh_pitch / 2)}]
set m8_offset [expr {fmod($first_y + $mesh_pitch / 4 - [$core yMin] / double($dbu), $mesh_pitch / 2)}]

# Find the partition columns and the band between the partition rows
set partitions {}
set partition_columns {}
set band_bottom 0.0
set band_top [expr {[$die dy] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ring_stop"} {
    continue
  }
  set box [$inst getBBox]
  lappend partitions $box
  lappend partition_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}
set partition_columns [lsort -real -unique $partition_columns]
set partition_halo 1.0

# Set the band's M6 pairs so that the first and the last fall in the strips
# between the partitions and the context banks. The cells in these strips
# have no other M6 above them, because the banks' M5 straps end at the bank
# edges. The range below is that of the first strap's centre.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_low [expr {$band_bottom + $partition_halo + $m6_width / 2}]
set m6_span [expr {$band_top - $band_bottom - 2 * $partition_halo - $m6_pair}]
set m6_high [expr {$m6_low + $m6_span - floor($m6_span / $m6_pitch) * $m6_pitch}]
set m6_offset [expr {fmod(($m6_low + $m6_high) / 2 - [$core yMin] / double($dbu), $m6_pitch)}]

# Space the M7 straps so that ten pitches span the two partition columns,
# and centre a VDD and VSS pair on each column. The drop analysis draws a
# partition's whole current at the middle of its M6 pins, and one pair
# there carried it all, so a second pair stands outside the first, VSS to
# the west and VDD to the east. Each rail then has two straps within
# 1.6 um of the middle. At this pitch a partition has ten straps a rail,
# the second pair included.
set m7_width 0.544
set m7_spacing 0.5
set column_step [expr {[lindex $partition_columns end] - [lindex $partition_columns 0]}]
set m7_pitch [expr {$column_step / 10}]
set m7_offset [expr {fmod([lindex $partition_columns 0] - ($m7_width + $m7_spacing) / 2 \
  - [$core xMin] / double($dbu), $m7_pitch)}]
set m7_outer_reach [expr {1.5 * ($m7_width + $m7_spacing)}]
set m7_outer_offset [expr {[lindex $partition_columns 0] - $m7_outer_reach - [$core xMin] / double($dbu)}]
puts [format "Grid: band M6 pairs from %.3f um, M7 at a %.3f um pitch from %.3f um" \
  [expr {($m6_low + $m6_high) / 2}] $m7_pitch [expr {[$core xMin] / double($dbu) + $m7_offset}]]

# Rails, band straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $m7_outer_reach - $m7_width}] \
  -pitch $column_step -offset $m7_outer_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins from the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ring_stop -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Block M5 and M6 in the channels while the grid is built, so that ring bits
# cross them straight. The blockages go again once the grid stands.
set tech [[ord::get_db] getTech]
set ::channel_blockages {}
foreach west $partitions {
  foreach east $partitions {
    if {[$east xMin] > [$west xMax] && [$east yMin] == [$west yMin]} {
      foreach layer {M5 M6} {
        lappend ::channel_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
      }
    }
  }
}

# Cross each context bank with M5 straps at a fifth of the core pitch,
# joined to every M4 supply rail and every M6 strap above. One core strap a
# rail put the bank's 2.3 mW through two cuts at each M6 strap. The zero
# halo keeps the core straps down to the bank edges.
define_pdn_grid -name context -voltage_domains CORE -macro -cells $::env(CONTEXT_MACRO) -halo {0 0 0 0}
add_pdn_stripe -grid context -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
