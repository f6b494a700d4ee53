# Clock arrival report

# Read a partition view's clock tree delay at a slew. The view gives it
# as one table a kind (min_clock_tree_path, max_clock_tree_path) on the
# clock pin, indexed by the slew at that pin with the template's index.
proc partition_insertion {view kind slew} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set templates [dict create]
  set template ""
  set in_clock_pin 0
  set kind_seen 0
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
      continue
    }
    if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> pin]} {
      set in_clock_pin [expr {$pin eq "clk"}]
      continue
    }
    if {$in_clock_pin && [string match "*timing_type : $kind;*" $line]} {
      set kind_seen 1
      continue
    }
    if {$kind_seen && [regexp {cell_rise\((\w+)\)} $line -> table]} {
      continue
    }
    if {$kind_seen && [regexp {values\("([^"]*)"\)} $line -> values]} {
      break
    }
  }
  if {!$kind_seen} {
    return 0.0
  }
  set ys [split $values ,]
  if {$table eq "scalar"} {
    return [lindex $ys 0]
  }
  set xs [dict get $templates $table]
  for {set i 1} {$i < [llength $xs] - 1 && $slew > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# List the spread of a set of arrivals
proc arrival_spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {[llength $values] ? $sum / [llength $values] : 0.0}]
  return [list [llength $values] [lindex $values 0] [lindex $values end] $mean]
}

# List the late (slow corner) or early (fast corner) arrival at the clock
# pin of each of the top's registers on a clock
proc register_arrivals {clock_name edge {registers {}}} {
  set property [expr {$edge eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    if {[llength $registers] > 0 && [lsearch -exact -sorted $registers [get_full_name $cell]] < 0} {
      continue
    }
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] < 0} {
      continue
    }
    lappend arrivals [get_property $pin $property]
  }
  return $arrivals
}

# Read the partition's mean clock insertion at a corner and edge, measured
# on its routed netlist and parasitics at a table of slews at its clock pin,
# at the slew that the pin sees. The trials of the balancing step reach
# slews beyond the table, which the end segments extend.
proc partition_insertion_mean {corner edge slew} {
  if {![info exists ::partition_insertion($corner)]} {
    uplevel #0 [list source $::env(PARTITION_INSERTION_FILE)]
  }
  set table [dict get $::partition_insertion($corner) $edge]
  for {set i 2} {$i < [llength $table] - 2 && $slew > [lindex $table $i]} {incr i 2} {}
  lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] slew0 value0 slew1 value1
  return [expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}

# Give the first, mean and last late arrival of a partition's registers at
# a corner. The first and last come from its view's clock tree delays, and
# the mean from the measured insertion, because the registers do not
# spread evenly between the two.
proc partition_arrivals {pin {corner slow}} {
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set view $::env(RING_STOP_VIEWS)/ring_stop_$corner.lib
  set first [expr {$late + [partition_insertion $view min_clock_tree_path $slew]}]
  set last [expr {$late + [partition_insertion $view max_clock_tree_path $slew]}]
  set mean [expr {$late + [partition_insertion_mean $corner late $slew]}]
  return [list $first $mean $last]
}

# Give the mean early arrival of a partition's registers at a corner
proc partition_early_mean {pin {corner fast}} {
  set early [get_property $pin arrival_min_rise]
  return [expr {$early + [partition_insertion_mean $corner early [get_property $pin slew_min_rise]]}]
}

# Write late arrivals at the slow corner and early ones at the fast corner,
# or both at one corner, for the top's registers, the registers on port
# paths, the partitions (pin and register arrival) and the context table's
# clock pins
proc report_clock_arrivals {file_name {late_corner slow} {early_corner fast}} {
  set report [open $file_name w]
  puts $report "# ps; late arrivals at the $late_corner corner, early ones at the $early_corner corner"

  # Find the registers on port paths. The test ports reach every scan
  # flop, and in functional mode they are held still, so they are left out.
  set functional_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs [get_ports -quiet -regexp {(?!scan_out).*} -filter "direction == output"]
  set port_registers {}
  foreach pin [get_fanout -from $functional_inputs -endpoints_only] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to $functional_outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set port_registers [lsort -unique $port_registers]

  # Collect the top's registers by clock
  foreach clock [get_clocks *] {
    set clock_name [get_full_name $clock]
    foreach {label edge registers} [list registers_late late {} registers_early early {} \
        port_registers_late late $port_registers port_registers_early early $port_registers] {
      set values [register_arrivals $clock_name $edge $registers]
      if {[llength $values] == 0} {
        continue
      }
      lassign [arrival_spread $values] count low high mean
      puts $report [format "%-8s %-21s count %5d  min %6.1f  max %6.1f  mean %6.1f  spread %+6.1f %+6.1f" \
        $clock_name $label $count $low $high $mean [expr {$low - $mean}] [expr {$high - $mean}]]
      set means($clock_name,$label) $mean
    }
  }

  # Show the partitions' registers against the top's mean
  foreach pin [get_pins -quiet u_ring_stop*/clk] {
    lassign [partition_arrivals $pin $late_corner] first mean last
    set early [get_property $pin arrival_min_rise]
    set early_mean [partition_early_mean $pin $early_corner]
    puts $report [format "%-16s pin late %6.1f early %6.1f slew %5.1f, registers late %6.1f to %6.1f, mean %6.1f (%+5.1f from the top's), early mean %6.1f (%+5.1f from the top's)" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] $early [get_property $pin slew_max_rise] \
      $first $last $mean [expr {$mean - $means(ring_clk,registers_late)}] \
      $early_mean [expr {$early_mean - $means(ring_clk,registers_early)}]]
  }

  # Show the context table's clock pins
  foreach pin [get_pins -quiet -hierarchical *u_macro/?clk] {
    set late [get_property $pin arrival_max_rise]
    puts $report [format "%-52s pin late %6.1f (top mean %+6.1f) early %6.1f slew %5.1f" [get_full_name $pin] \
      $late [expr {$late - $means(ring_clk,registers_late)}] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  }

  # Find the slowest clock edge at a register or macro
  set clock_pins [get_pins -hierarchical */CLK]
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [concat $clock_pins [get_pins -quiet u_ring_stop*/clk] [get_pins -quiet -hierarchical *u_macro/?clk]] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "worst clock slew %.1f at %s (%s corner)" $worst_slew $worst_pin $late_corner]
  close $report
  puts "clock report: [file tail $file_name]"
  puts [exec cat $file_name]
}
