# Timing repair on global routes

# The flow's own repair at this stage is skipped, because its design repair
# buffered over 8,000 nets that broke no limit (against crosstalk, which no
# limit asks for), and global routing then overflowed.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Count slew, capacitance and fanout violations, but leave them to the
# router's timing and to sign-off. Design repair here also buffers every
# net near its limits: on the placed partition views, whose clock pins
# carry 1.6 pF that no buffer can drive, it added 19,000 buffers and
# global routing overflowed.
set violations [sta::max_slew_violation_count]
incr violations [sta::max_capacitance_violation_count]
incr violations [sta::max_fanout_violation_count]
puts "route repair: $violations slew, capacitance and fanout violations"

# Repair setup as sign-off's functional mode sees it, then hold at both
# corners with scan_en free, as after the clock tree
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
# Bar the delay cells from setup repair, which took HB1xp67 (49 ps at SS)
# as a rebuffer on port paths; hold repair needs them again.
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*]
unset_case_analysis [get_ports scan_en]
# Keep every partition input within 40 ps, then repair hold
source [file join [file dirname [info script]] partition_drive.tcl]
drive_partition_inputs 40.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Route the repaired nets again
set congestion_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing

# Report the tree and the worst paths on global routes
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_arrivals $::env(REPORTS_DIR)/5_1_grt_clock.txt
source [file join [file dirname [info script]] group_slack.tcl]
report_group_slack $::env(REPORTS_DIR)/5_1_grt_groups.txt
# Setup is reported with scan_en held low, as the functional mode holds it.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_limits.rpt
report_worst_slack -min -digits 1

# Stop before detailed routing if any gcell edge is over capacity, and keep
# the database for a look
source [file join [file dirname [info script]] .. scripts route_overflow.tcl]
if {[catch {check_route_overflow $congestion_file} message]} {
  write_db $::env(RESULTS_DIR)/5_1_grt-overflow.odb
  error $message
}
