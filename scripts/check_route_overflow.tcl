# Global route overflow of one congestion report

source [file join [file dirname [info script]] .. flow scripts route_overflow.tcl]
check_route_overflow $::env(ROUTE_OVERFLOW_REPORT)
