# Clock arrivals at one corner

# Read the routed top at one corner with sign-off's extraction
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design chambal_rsb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Write the report as the final report does for the slow and fast corners
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_arrivals $::env(CLOCK_REPORT) $::env(CLOCK_CORNER) $::env(CLOCK_CORNER)
