# Picture of a partition and its macros

file delete -force $::env(PICTURE_FILE)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Group the macros by their unit, the first level of the name
set units [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [string map {\\ {}} [$inst getName]]
        dict lappend units [lindex [split $name .] 0] $inst
    }
}
if {[dict size $units] == 0} {
    error "picture: no macro in $::env(PICTURE_DEF)"
}

# Size each label to fit across its macro in the picture
set die [$block getDieArea]
set pixels_per_um [expr {$::env(PICTURE_WIDTH) / ([$die xMax] / $dbu)}]

# Name each macro by the levels between its unit and the kit cell
# (u_injection_queue.u_request_sram.u_macro is "request")
set labels {}
foreach unit [dict keys $units] {
    set unit_box {}
    foreach inst [dict get $units $unit] {
        set name [string map {\\ {}} [$inst getName]]
        set inner {}
        foreach level [lrange [split $name .] 1 end-1] {
            if {$level ne "u_sram"} {
                lappend inner $level
            }
        }
        set text [regsub -all {^u_|^gen_|_sram$} [join $inner .] {}]
        set text [string map {_ " " . " " \[ " " \] ""} $text]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / $dbu * $pixels_per_um}]
        set size [expr {min(8, int($width / [string length $text] / 0.9))}]
        lappend labels [list $x $y $text black $size]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$unit_box eq {}} {
            set unit_box $corners
        } else {
            lassign $unit_box llx lly urx ury
            set unit_box [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
                              [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
        }
        puts "picture: [$inst getName] is \"$text\" at ([format %.1f $x], [format %.1f $y])"
    }

    # Put the unit's name above its macros
    lassign $unit_box llx lly urx ury
    set x [expr {($llx + $urx) / 2.0 / $dbu}]
    set y [expr {$ury / $dbu + 3.0}]
    lappend labels [list $x $y [string map {_ " "} [regsub {^u_} $unit {}]] white 9]
}

# Draw the wires in grey so that the macros and labels stand out
# Labels need the GUI, which runs offscreen here. With interactive set to
# false gui::show returns to this script and passes its errors on, where an
# error under openroad -gui would leave the GUI waiting.
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    foreach layer {M1 M2 M3 M4 M5 M6} shade {#3c3c3c #484848 #545454 #606060 #6c6c6c #787878} {
        gui::set_display_controls "Layers/$layer" color $shade
    }
    set group 1
    foreach unit [dict keys $units] {
        select -type Inst -name "$unit.*" -filter "Master=[[[lindex [dict get $units $unit] 0] getMaster] getName]" \
            -highlight $group
        incr group
    }
    foreach label $labels {
        lassign $label x y text color size
        add_label -position [list $x $y] -color $color -size $size $text
    }
    gui::clear_selections
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false

if {![file exists $::env(PICTURE_FILE)]} {
    error "picture: $::env(PICTURE_FILE) was not written"
}
puts "picture: wrote $::env(PICTURE_FILE)"
