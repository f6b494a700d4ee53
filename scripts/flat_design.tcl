# Flat design across the hierarchy

# The caller defines stop_unread, which reports and exits 2.

proc flat_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop_unread "$name is not set"
  }
  return [string trim $::env($name)]
}

proc flat_read {what command file} {
  if {![file readable $file]} {
    stop_unread "cannot read $what $file"
  }
  if {[catch {uplevel #0 [list {*}$command $file]} message]} {
    stop_unread "$what $file: $message"
  }
}

# Read the libraries of one corner and the final netlists of both levels.
# FLAT_LIBS leaves out the partition's own views, so that its netlist links.
foreach lib [flat_setting FLAT_LIBS] {
  flat_read Liberty read_liberty $lib
}
flat_read netlist read_verilog [flat_setting FLAT_PARTITION_NETLIST]
flat_read netlist read_verilog [flat_setting FLAT_TOP_NETLIST]
if {[catch {link_design chambal_rsb} message] || [get_cells -quiet u_ring_stop0] eq ""} {
  stop_unread "cannot link chambal_rsb with its partitions: $message"
}
set flat_partitions {u_ring_stop0 u_ring_stop1 u_ring_stop2 u_ring_stop3}
foreach instance $flat_partitions {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "ring_stop"} {
    stop_unread "$instance is not a ring_stop netlist"
  }
}
puts "flat: linked chambal_rsb with [llength $flat_partitions] partitions,\
  [llength [get_cells -hierarchical -quiet *]] instances"

# Find whether the clock trees are built. A tree leaves no net with more than
# 200 register clock pins, while before the tree a clock's port buffer or a
# partition's clock pin drives thousands.
set flat_clock_pins [all_registers -clock_pins]
if {[llength $flat_clock_pins] == 0} {
  stop_unread "the design has no registers"
}
set leaf_count [dict create]
foreach pin $flat_clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    stop_unread "clock pin [get_full_name $pin] is not connected"
  }
  dict incr leaf_count [get_full_name $net]
}
set flat_largest_net ""
set flat_largest 0
dict for {net count} $leaf_count {
  if {$count > $flat_largest} {
    set flat_largest $count
    set flat_largest_net $net
  }
}
set flat_tree [expr {$flat_largest <= 200}]
puts "flat: [llength $flat_clock_pins] register clock pins on [dict size $leaf_count] nets,\
  at most $flat_largest on $flat_largest_net"

# Check the on-chip variation derates of the mode's constraints
set flat_sdc [flat_setting FLAT_SDC]
set sdc_file [open $flat_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^\s*set_timing_derate\s+-early\s+-cell_delay\s+-net_delay\s+0\.95\s*$} $sdc_text]
    || ![regexp -line {^\s*set_timing_derate\s+-late\s+-cell_delay\s+-net_delay\s+1\.05\s*$} $sdc_text]} {
  stop_unread "$flat_sdc does not set the 5% derates on cells and nets"
}

# Read the constraints, then the parasitics, once each. A second
# read_spef -path of the same file adds its wire capacitance to the first, so
# reading the partitions' parasitics twice doubled their wires: the flat
# figures of release 1.0 carry that error. FLAT_TOP_SPEF and
# FLAT_PARTITION_SPEF are "none" where there are no parasitics.
set flat_top_spef [flat_setting FLAT_TOP_SPEF]
set flat_partition_spef [flat_setting FLAT_PARTITION_SPEF]
set ::clock_tree_built $flat_tree
flat_read constraints read_sdc $flat_sdc
if {$flat_tree} {
  set_propagated_clock [all_clocks]
}
if {$flat_top_spef ne "none"} {
  flat_read parasitics read_spef $flat_top_spef
  foreach instance $flat_partitions {
    flat_read parasitics "read_spef -path $instance" $flat_partition_spef
  }
}
if {$flat_top_spef eq "none"} {
  puts "flat: no parasitics, wires are not timed"
} else {
  puts "flat: parasitics $flat_top_spef, and $flat_partition_spef on each partition"
}
puts "flat: constraints $flat_sdc, clocks [expr {$flat_tree ? {propagated} : {ideal, no tree yet}}]"
