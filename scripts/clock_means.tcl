# Mean clock arrival of both levels' registers at one corner

proc stop_unread {message} {
  puts "clock_means: ERROR $message"
  exit 2
}

foreach name {CLOCK_LIBS CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_CORNER CLOCK_EDGE CLOCK_INSERTION_FILE} {
  if {![info exists ::env($name)]} {
    stop_unread "$name is not set"
  }
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design chambal_rsb
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Read the partition's measured mean insertion from its clock pin
source $::env(CLOCK_INSERTION_FILE)
set corner $::env(CLOCK_CORNER)
if {![info exists partition_insertion($corner)]} {
  stop_unread "no partition insertion for the $corner corner in $::env(CLOCK_INSERTION_FILE)"
}
set insertion $partition_insertion($corner)
set property [expr {$::env(CLOCK_EDGE) eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]

# Take the mean over the top's own ring_clk registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] ring_clk] < 0} {
    continue
  }
  lappend arrivals [get_property $pin $property]
}
if {[llength $arrivals] == 0} {
  stop_unread "no ring_clk register in the top"
}
set sorted [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_means: %s %s, top: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner $::env(CLOCK_EDGE) \
  [llength $arrivals] $mean [lindex $sorted 0] [lindex $sorted end]]

# Add the partition's insertion to each partition's clock pin
foreach pin [get_pins u_ring_stop*/clk] {
  set registers [expr {[get_property $pin $property] + $insertion}]
  puts [format "clock_means: %s %s, %s: pin %.1f ps, registers' mean %.1f ps, %+.1f ps from the top's" $corner \
    $::env(CLOCK_EDGE) [get_full_name [get_cells -of_objects $pin]] [get_property $pin $property] $registers \
    [expr {$registers - $mean}]]
}
