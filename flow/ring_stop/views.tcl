# Views of the partition for the top

# Load one corner alone, so that the view carries that corner's delays
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# Take the latest database
foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
        break
    }
}
puts "views: $design from $stage, corner $view_corner"

# Read the design and the constraints. Driving cells are left out, because
# the timing model would count them into every arc. The stage's constraints
# carry no derates; those of the committed constraints are added to the
# view's checks below.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(set_driving_cell|set_timing_derate)}]
close $source
set sdc_file $views/${design}_views.sdc
set target [open $sdc_file w]
puts $target [join $kept \n]
close $target
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the routed partition with the parasitics that its sign-off extracts
# (VIEW_SPEF, one file a corner), so that the view and the partition's
# sign-off see the same wires. Earlier stages estimate them.
if {$stage in {6_final 5_route}} {
    set_propagated_clock [all_clocks]
    if {$stage ne "6_final" || ![info exists ::env(VIEW_SPEF)] || ![file readable $::env(VIEW_SPEF)]} {
        puts "views: ERROR the routed $design needs the sign-off extraction in VIEW_SPEF"
        exit 1
    }
    read_spef $::env(VIEW_SPEF)
    puts "views: parasitics $::env(VIEW_SPEF)"
} elseif {$stage eq "4_cts"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

# Write the timing view, then add the on-chip variation that the model
# writer leaves out of its checks (flow/scripts/view_derates.tcl)
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
source [file join [file dirname [info script]] .. scripts view_derates.tcl]
view_derate_checks $views/${design}_$view_corner.lib $::env(VIEW_CONSTRAINTS)
puts "views: wrote $views/${design}_$view_corner.lib"

# Write the abstract and the netlist once
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    puts "views: wrote $views/$design.v"
}
