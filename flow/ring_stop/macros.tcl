# Macro placement along the south edge

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

# Row pieces under 14 um get no taps, so a gap beside a macro leaves rows of
# at least that width after the halos and the snap to sites
set least_gap [expr {14.5 + 2 * $::env(MACRO_ROWS_HALO_X)}]

# Mean x of the nearest placed ports: a breadth-first walk from the macro's
# signal pins through the cells, stopping one level after it meets the first
# placed ports
proc port_pull {macro depth} {
    set dbu [[ord::get_db_block] getDefUnits]
    set visited [dict create [$macro getName] 1]
    set frontier [list $macro]
    set xs {}
    set stop_level $depth
    for {set level 0} {$level < $stop_level && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                # Skip clocks, resets and other wide nets
                if {[llength [$net getITerms]] > 32 || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    continue
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] placed x y
                    if {$placed} {
                        lappend xs [expr {double($x) / $dbu}]
                    }
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {![dict exists $visited [$other_inst getName]]} {
                        dict set visited [$other_inst getName] 1
                        lappend next $other_inst
                    }
                }
            }
        }
        if {[llength $xs] > 0 && $stop_level == $depth} {
            set stop_level [expr {$level + 2}]
        }
        set frontier $next
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $xs] $level]
}

# Group the macros by master
set groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups [[$inst getMaster] getName] $inst
    }
}

# Find the pull of each macro and each group
set core_middle [expr {($core_llx + $core_urx) / 2.0}]
set wanted {}
foreach master [dict keys $groups] {
    set members {}
    foreach macro [dict get $groups $master] {
        set found [port_pull $macro 24]
        if {$found eq {}} {
            set pull $core_middle
            puts "macros: [$macro getName] reaches no placed port"
        } else {
            lassign $found pull count levels
            puts "macros: [$macro getName] pulls to x = [format %.1f $pull] um, $count ports within $levels cells"
        }
        lappend members [list $macro $pull]
    }
    set members [lsort -real -index 1 $members]
    set pulls [lmap member $members {lindex $member 1}]
    set group_pull [expr {[tcl::mathop::+ {*}$pulls] / [llength $pulls]}]
    set macro_width [[[lindex [dict get $groups $master] 0] getMaster] getWidth]
    set width [expr {[llength $members] * double($macro_width) / $dbu}]
    lappend wanted [list $master $group_pull $width $members]
}
# Break ties by the order of MACRO_ORDER
# The nearest placed ports of every macro are the ring pins on the west edge,
# so the pulls tie within a micron, and the order then came from rounding.
# The outstanding table's banks go west, beside the ring inputs that they
# serve, and the injection queue's files east, beside the inject pins.
proc group_rank {group} {
    set rank [lsearch -exact $::env(MACRO_ORDER) [lindex $group 0]]
    return [expr {$rank < 0 ? 99 : $rank}]
}
set wanted [lsort -command {apply {{a b} {
    set pulls [expr {round([lindex $a 1]) - round([lindex $b 1])}]
    expr {$pulls != 0 ? $pulls : [group_rank $a] - [group_rank $b]}
}}} $wanted]

# Set the groups of one master west to east, at their pull where the gaps
# allow
set x [expr {$core_llx + $least_gap}]
set spans {}
foreach group $wanted {
    lassign $group master pull width members
    set left [expr {max($x, $pull - $width / 2.0)}]
    lappend spans [list $left $width $members]
    set x [expr {$left + $width + $least_gap}]
}

# Shift back west where the last group passes the east gap
set overshoot [expr {$x - $core_urx}]
if {$overshoot > 0} {
    set shifted {}
    set limit [expr {$core_urx - $least_gap}]
    foreach span [lreverse $spans] {
        lassign $span left width members
        set left [expr {min($left, $limit - $width)}]
        lappend shifted [list $left $width $members]
        set limit [expr {$left - $least_gap}]
    }
    set spans [lreverse $shifted]
}
if {[lindex $spans 0 0] < $core_llx + $least_gap} {
    utl::error FLW 903 "macros: the south edge is too short for the macros and their gaps"
}

# Place each group's members back to back, so that each pin edge (the left
# edge, M4) faces the logic. The member that pulls further west faces west
# (R0), the other east (MY).
foreach span $spans {
    lassign $span left width members
    set member_x $left
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        set macro [lindex $members $i 0]
        set orientation [expr {$i < $count / 2 ? "R0" : "MY"}]
        if {$count == 1 && [lindex $members $i 1] > $member_x} {
            set orientation MY
        }
        place_macro -macro_name [$macro getName] -location "$member_x $core_lly" -orientation $orientation
        set box [$macro getBBox]
        set member_x [expr {double([$box xMax]) / $dbu}]
        puts "macros: [$macro getName] at ([format %.3f [expr {double([$box xMin]) / $dbu}]],\
              [format %.3f [expr {double([$box yMin]) / $dbu}]]) $orientation"
    }
}
