# Timing repair behind the clock tree

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
source $::env(RING_STOP_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on the placed wires
# The delay cells are barred from setup repair, which took HB1xp67 as a
# rebuffer on port paths; hold repair needs them again.
estimate_parasitics -placement
set_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold

# Legalize the repair cells
detailed_placement
check_placement -verbose

# Report the tree and the repaired timing
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
