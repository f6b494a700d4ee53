# Clock swaps timed at one corner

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
source [file join [file dirname [info script]] clock_report.tcl]
set corner $::env(CLOCK_CORNER)
set edge $::env(CLOCK_EDGE)
set property [expr {$edge eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]

# List the top's register clock pins on the ring clock
set top_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]
      && [lsearch -exact [get_full_name [get_property $pin clocks]] ring_clk] >= 0} {
    lappend top_clock_pins $pin
  }
}
set partition_pins [get_pins u_ring_stop*/clk]

# Give each partition's mean arrival less the top's, positive where it is late
proc partition_offsets {} {
  set sum 0.0
  foreach pin $::top_clock_pins {
    set sum [expr {$sum + [get_property $pin $::property]}]
  }
  set top_mean [expr {$sum / [llength $::top_clock_pins]}]
  set offsets {}
  foreach pin $::partition_pins {
    if {$::edge eq "late"} {
      set mean [lindex [partition_arrivals $pin $::corner] 1]
    } else {
      set mean [partition_early_mean $pin $::corner]
    }
    lappend offsets [format %.2f [expr {$mean - $top_mean}]]
  }
  return $offsets
}

# Time every swap of the candidates alone
set table [open $::env(CLOCK_TABLE) w]
puts $table "# $corner $edge: candidate, threshold voltage, offsets of [join [lmap pin $partition_pins {get_full_name $pin}] {, }]"
set base [partition_offsets]
puts $table "base - $base"
set file [open $::env(CLOCK_CANDIDATES)]
foreach line [split [read -nonewline $file] \n] {
  set split [lsearch -exact $line :]
  set others [lassign [lrange $line 0 [expr {$split - 1}]] name vt]
  set cells [lrange $line [expr {$split + 1}] end]
  set masters [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  foreach other $others {
    foreach cell $cells master $masters {
      regsub {_(R|L|SL)$} $master _$other swapped
      replace_cell $cell $swapped
    }
    puts $table "$name $other [partition_offsets]"
    foreach cell $cells master $masters {
      replace_cell $cell $master
    }
  }
}
close $file
close $table
puts "clock swaps: $corner $edge, base offsets $base"
