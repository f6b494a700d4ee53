# Picture of the top level

file delete -force $::env(PICTURE_FILE)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc centre {box} {
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Name the partitions and number the context-table banks
set labels {}
set partitions {}
set banks {}
set banks_east 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match fakeregfile_* [$master getName]]} {
        if {![regexp {gen_bank\[([0-9]+)\]} $name -> bank]} {
            error "picture: no bank number in $name"
        }
        lappend labels [list {*}[centre [$inst getBBox]] $bank black 10 center]
        lappend banks $name
        set banks_east [expr {max($banks_east, [[$inst getBBox] xMax] / $dbu)}]
        set banks_middle [lindex [centre [$inst getBBox]] 1]
    } else {
        lappend labels [list {*}[centre [$inst getBBox]] $name white 14 center]
        lappend partitions $name
    }
}
puts "picture: partitions [lsort $partitions]"
puts "picture: context banks [lsort $banks]"
if {[llength $partitions] != 4 || [llength $banks] != 4} {
    error "picture: expected four partitions and four banks"
}
lappend labels [list [expr {$banks_east + 2.0}] $banks_middle "context table" white 10 "left center"]

# Find the keep-out from its routing blockages
set obstructions [$block getObstructions]
if {[llength $obstructions] == 0} {
    error "picture: no routing blockage for the keep-out"
}
set box [[lindex $obstructions 0] getBBox]
lappend labels [list {*}[centre $box] keep-out white 10 center]
puts "picture: keep-out at ([format %.1f [expr {[$box xMin] / $dbu}]], [format %.1f [expr {[$box yMin] / $dbu}]])"

# Mark the monitor corridor of the ECO, where asked, by a blockage of this
# session alone, so that it is drawn as the keep-out is
if {[info exists ::env(PICTURE_CORRIDOR)]} {
    lassign $::env(PICTURE_CORRIDOR) x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    lappend labels [list [expr {($x1 + $x2) / 2.0}] [expr {$y2 + 2.0}] "monitor corridor (M6)" white 10 center]
    puts "picture: corridor at ($x1, $y1) to ($x2, $y2)"
}

# Highlight the cells that a functional ECO added, where asked
# (PICTURE_NEW: a file with one instance name a line, the components of the
# ECO's DEF that its start lacks), and label them below their centre
set new_insts {}
if {[info exists ::env(PICTURE_NEW)]} {
    set source [open $::env(PICTURE_NEW)]
    set names [split [string trim [read $source]] \n]
    close $source
    set xs 0.0
    set ys 0.0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no instance $name"
        }
        lassign [centre [$inst getBBox]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        lappend new_insts $inst
    }
    set new_count [llength $new_insts]
    if {$new_count == 0} {
        error "picture: $::env(PICTURE_NEW) names no cell"
    }
    lappend labels [list [expr {$xs / $new_count}] [expr {$ys / $new_count - 9.0}] "$new_count cells added by the ECO" white 10 center]
    # Set the clock cells apart (PICTURE_CLOCK: a pattern of their names and
    # their nets' names) and label them at their trunk, the first match
    if {[info exists ::env(PICTURE_CLOCK)]} {
        set clock_insts [lsearch -all -inline -glob [lmap inst $new_insts {$inst getName}] $::env(PICTURE_CLOCK)]
        if {[llength $clock_insts] == 0} {
            error "picture: no added cell matches $::env(PICTURE_CLOCK)"
        }
        set new_insts {}
        foreach inst [lmap name $names {$block findInst $name}] {
            if {[lsearch -exact $clock_insts [$inst getName]] < 0} {
                lappend new_insts $inst
            }
        }
        set clock_nets {}
        foreach net [$block getNets] {
            if {[string match $::env(PICTURE_CLOCK) [$net getName]]} {
                lappend clock_nets [$net getName]
            }
        }
        set trunk [$block findInst [lindex [lsort [lsearch -all -inline -glob $clock_insts *trunk*]] 0]]
        if {$trunk eq "NULL"} {
            error "picture: no trunk among the clock cells"
        }
        lassign [centre [$trunk getBBox]] x y
        lappend labels [list [expr {$x + 2.0}] [expr {$y + 4.0}] "clock branch, [llength $clock_insts] cells" yellow 10 "left center"]
        puts "picture: [llength $clock_insts] clock cells and [llength $clock_nets] clock nets of the ECO"
    }
    puts "picture: $new_count cells of the ECO, centre ([format %.1f [expr {$xs / $new_count}]], [format %.1f [expr {$ys / $new_count}]])"
}

# Mark the north and south pin groups of the pin plan, each by a blockage of
# this session alone along the edge, and label them inside the partitions.
# Neighbouring scan chains share a label, as do the AHB-Lite signals with
# the fabric clock and reset, and the test and reset pins beside ring_clk.
source [file join [file dirname [info script]] pin_plan.tcl]
set die_top [expr {[[$block getDieArea] yMax] / $dbu}]
proc pin_family {group} {
    if {[regexp {^scan_chain(\d+)$} $group -> chain]} {
        return [list scan "scan $chain"]
    }
    if {[regexp {^(ahb_|fab_)} $group]} {
        return [list ahb "AHB-Lite, fab_clk, fab_rst_n"]
    }
    if {$group in {test_mode scan_en ring_rst_n}} {
        return [list test "scan_en, test_mode, ring_rst_n"]
    }
    return [list $group $group]
}
set marks {}
set m7 [[ord::get_db_tech] findLayer M7]
foreach {group edge first last entries} $::pin_plan_groups {
    set xs {}
    foreach name [pin_plan_ports $entries] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "picture: no port $name"
        }
        lappend xs [lindex [centre [$bterm getBBox]] 0]
    }
    set xs [lsort -real $xs]
    set low [lindex $xs 0]
    set high [lindex $xs end]
    set y1 [expr {$edge eq "north" ? $die_top - 1.5 : 0.0}]
    odb::dbObstruction_create $block $m7 [expr {round(($low - 0.2) * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round(($high + 0.2) * $dbu)}] [expr {round(($y1 + 1.5) * $dbu)}]
    lassign [pin_family $group] family text
    set previous [lindex $marks end]
    if {[llength $marks] > 0 && [lindex $previous 0] eq $edge && [lindex $previous 1] eq $family
        && $low - [lindex $previous 3] < 6.0} {
        set text [expr {$family eq "scan" ? "[lindex $previous 4], [regsub {^scan } $text {}]" : [lindex $previous 4]}]
        lset marks end [list $edge $family [lindex $previous 2] $high $text]
    } else {
        lappend marks [list $edge $family $low $high $text]
    }
}
# Stack each label in the first row along its edge where it clears the
# labels already there, taking 6 pixels a character at the picture's scale
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set character [expr {6.0 * $die_width / $::env(PICTURE_WIDTH)}]
set row_ends {}
foreach mark [lsort -real -index 2 $marks] {
    lassign $mark edge family low high text
    set middle [expr {($low + $high) / 2.0}]
    set half [expr {$character * ([string length $text] + 2) / 2.0}]
    for {set row 0} {$row < 6} {incr row} {
        if {![dict exists $row_ends $edge,$row] || [dict get $row_ends $edge,$row] < $middle - $half} {
            break
        }
    }
    dict set row_ends $edge,$row [expr {$middle + $half}]
    set depth [expr {5.0 + 3.5 * $row}]
    set y [expr {$edge eq "north" ? $die_top - $depth : $depth}]
    lappend labels [list $middle $y $text white 7 center]
}
puts "picture: [llength $marks] labelled pin groups"

# Draw the wires in grey under the highlighted partitions, banks and
# keep-out
# Labels need the GUI, which runs offscreen here. With interactive set to
# false gui::show returns to this script and passes its errors on, where an
# error under openroad -gui would leave the GUI waiting.
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7} shade {#3a3a3a #444444 #4e4e4e #585858 #626262 #6c6c6c #808080} {
        gui::set_display_controls "Layers/$layer" color $shade
    }
    foreach layer {M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    select -type Inst -filter Master=ring_stop -highlight 7
    select -type Inst -filter Master=fakeregfile_64x64 -highlight 1
    select -type Obstruction -highlight 4
    foreach inst $new_insts {
        gui::highlight_inst [$inst getName] 2
    }
    if {[info exists clock_insts]} {
        foreach name $clock_nets {
            gui::highlight_net $name 5
        }
        foreach name $clock_insts {
            gui::highlight_inst $name 5
        }
    }
    foreach label $labels {
        lassign $label x y text color size anchor
        add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
    }
    gui::clear_selections
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false

if {![file exists $::env(PICTURE_FILE)]} {
    error "picture: $::env(PICTURE_FILE) was not written"
}
puts "picture: wrote $::env(PICTURE_FILE)"
