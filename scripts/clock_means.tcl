# Mean clock arrival of both levels' registers, flat, at one corner

proc stop_unread {message} {
  puts "clock_means: ERROR $message"
  exit 2
}

source [file join [file dirname [info script]] flat_design.tcl]
set edge [flat_setting CLOCK_EDGE]
set property [expr {$edge eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]

# Sort the flops' clock pins by level and partition
set groups {top u_ring_stop0 u_ring_stop1 u_ring_stop2 u_ring_stop3}
foreach group $groups {
  set arrivals($group) {}
}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] ring_clk] < 0} {
    continue
  }
  set group top
  regexp {^(u_ring_stop\d)/} [get_full_name $pin] -> group
  lappend arrivals($group) [get_property $pin $property]
}

# Give each group's mean, range and offset from the top's mean
foreach group $groups {
  if {[llength $arrivals($group)] == 0} {
    stop_unread "no ring_clk flop in $group"
  }
  set sorted [lsort -real $arrivals($group)]
  set mean($group) [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  puts [format "clock_means: %s %s, %-12s %5d flops, mean %.1f ps, %.1f to %.1f ps, %+.1f ps from the top's" \
    $::env(FLAT_CORNER) $edge $group [llength $sorted] $mean($group) [lindex $sorted 0] [lindex $sorted end] \
    [expr {$mean($group) - $mean(top)}]]
}
