# Band port registers in front of their pins

source [file join [file dirname [info script]] pin_plan.tcl]
set block [ord::get_db_block]

# Hold the output registers of these groups in the lowest rows in front of
# the group. Left to the placer, they followed the ring pipeline across the
# partition, and their port wires ran along the band edge under the macro
# pairs, where M2 and M4 have only the two gcell rows below the macros.
set port_register_groups {snoop events}
set port_register_rows 24

# Follow an output port back through buffers and inverters to its register
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            return $inst
        }
        if {![regexp {^(INV|BUF)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# List the rows with their heights and ends
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [$box yMin] [$box xMin] [$box xMax]
}]]

# List the cells that stand already, the taps and end caps
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Tell whether a cell fits at a position without touching a standing one
proc spot_free {x y width height taken} {
    foreach box $taken {
        lassign $box low_x low_y high_x high_y
        if {$x < $high_x && $x + $width > $low_x && $y < $high_y && $y + $height > $low_y} {
            return 0
        }
    }
    return 1
}

# Set each group's registers in bit order, west to east and then row by
# row up from the edge, a register's width apart. They stay FIRM through
# global placement only, so that legalization and repair can move them.
set dbu [$block getDefUnits]
set held 0
foreach {group edge first last entries} $::pin_plan_groups {
    if {$group ni $port_register_groups} {
        continue
    }
    set registers {}
    foreach name [pin_plan_ports $entries] {
        set bterm [$block findBTerm $name]
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set register [port_register $bterm]
        if {$register ne {} && $register ni $registers} {
            lappend registers $register
        }
    }
    set low [expr {round($first * $dbu)}]
    set high [expr {round($last * $dbu)}]
    set span_rows [lmap row $rows {
        if {[lindex $row 2] < $high && [lindex $row 3] > $low} {set row} else continue
    }]
    set waiting $registers
    foreach row [lrange $span_rows 0 [expr {$port_register_rows - 1}]] {
        lassign $row row_object row_y row_low row_high
        set site [[$row_object getSite] getWidth]
        set x [expr {max($low, $row_low)}]
        set x [expr {$row_low + (($x - $row_low + $site - 1) / $site) * $site}]
        while {[llength $waiting] > 0} {
            set inst [lindex $waiting 0]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            if {$x + $width > min($high, $row_high)} {
                break
            }
            if {![spot_free $x $row_y $width $height $taken]} {
                set x [expr {$x + $site}]
                continue
            }
            $inst setOrient [$row_object getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend taken [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
            set waiting [lrange $waiting 1 end]
            set x [expr {$x + 2 * $width}]
            incr held
        }
    }
    if {[llength $waiting] > 0} {
        utl::error FLW 941 "port registers: [llength $waiting] registers of $group find no room in front of it"
    }
    puts [format "port registers: %-8s %3d registers in front of %.3f to %.3f um" $group \
        [llength $registers] $first $last]
}
puts "port registers: $held registers held until global placement ends"
