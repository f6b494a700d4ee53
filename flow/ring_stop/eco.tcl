# ECO round on the routed partition

# Load the routed partition
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
file delete $results/5_2_route_before_eco.odb

# Keep 6 ps of hold inside the partition, because flat timing at the top
# reads hold 4 to 6 ps worse than the partition alone
set hold_goal 6.0
set setup_goal 0.0

# Extract the routed wires and read them into each corner on its own
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Read setup, hold and the electrical limits
proc routed_figures {} {
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
    return [list [worst_slack -max] [worst_slack -min] $limits]
}

# Time the routed wires
extract_corners $results/5_2_route.spef
lassign [routed_figures] setup hold limits
puts "eco: routed setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, $limits limit violations"

# Leave a database that needs nothing untouched, else keep a copy of it
if {$setup >= $setup_goal && $hold >= $hold_goal && $limits == 0} {
    puts "eco: nothing to repair"
    exit
}
file copy -force $results/5_2_route.odb $results/5_2_route_before_eco.odb

# Note where each cell stands and what it is
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the extracted wires
global_route -start_incremental
if {$limits > 0} {
    repair_design
}
if {$setup < $setup_goal} {
    set_dont_use [get_lib_cells */HB*]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    unset_dont_use [get_lib_cells */HB*]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize only the new and resized cells, so that the rest keep their wires
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Stop on any marker that the router left
set report [open $reports/5_2_eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers > 0} {
    error "eco: the router left $markers markers, see 5_2_eco_drc.rpt"
}

# Write the database before extraction, which drops the router's patches
orfs_write_db $results/5_2_route.odb

# Check the repaired timing
extract_corners $results/5_2_route.spef
lassign [routed_figures] setup hold limits
puts "eco: repaired setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, $limits limit violations"
