# Global route reports

# Report timing on the routed estimates at each corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $::env(REPORTS_DIR)/5_grt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $::env(REPORTS_DIR)/5_grt_hold_paths.txt

# Stop before detailed routing if any gcell edge is over capacity after the
# last repair
source [file join [file dirname [info script]] .. scripts route_overflow.tcl]
check_route_overflow [file join $::env(REPORTS_DIR) congestion_post_recover_power.rpt]
