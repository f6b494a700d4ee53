# Partition clock insertion

# Read the routed partition at one corner
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_verilog $::env(INSERTION_NETLIST)
link_design ring_stop
read_spef $::env(INSERTION_SPEF)

# Read the partition's constraints without their driving cells. The SDC
# drives every input, clk too, from a BUFx4, which adds that cell's delay
# into the whole clock net (13 ps at SS) to every flop and overrides the
# input slew set below. At the top the leaf of the top's tree drives the pin.
set source [open $::env(INSERTION_SDC)]
set kept {}
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $source
if {$dropped == 0} {
  puts "partition insertion: ERROR $::env(INSERTION_SDC) sets no driving cell, expected one"
  exit 1
}
set constraints [file join [file dirname $::env(INSERTION_FILE)] partition_insertion_$::env(INSERTION_CORNER).sdc]
set file [open $constraints w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Collect the flops' clock pins
set flops {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flops $pin
  }
}
if {[llength $flops] == 0} {
  puts "partition insertion: ERROR no flop found"
  exit 1
}

# Average the flops' late and early clock arrivals from the clock pin,
# driven as an ideal ramp at each slew of the table. The top reads the
# table at the slew that its tree gives the pin.
set tables {late {} early {}}
foreach slew $::env(INSERTION_SLEWS) {
  set_input_transition $slew [get_ports clk]
  foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
    set sum 0.0
    foreach pin $flops {
      set sum [expr {$sum + [get_property $pin $property]}]
    }
    set insertion [expr {$sum / [llength $flops]}]
    dict lappend tables $edge $slew [format %.2f $insertion]
    puts [format "partition insertion: %s, %s edge, %d flops, %.2f ps on average at %s ps of slew at the clock pin" \
      $::env(INSERTION_CORNER) $edge [llength $flops] $insertion $slew]
  }
}
dict for {edge table} $tables {
  set values [lmap {slew insertion} $table {set insertion}]
  if {[lsort -real $values] ne $values || [lindex $values 0] == [lindex $values end]} {
    puts "partition insertion: ERROR the $edge insertion does not rise with the slew: $table"
    exit 1
  }
}
set file [open $::env(INSERTION_FILE) a]
puts $file [list set partition_insertion($::env(INSERTION_CORNER)) $tables]
close $file
