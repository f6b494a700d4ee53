# Sign-off views of the partition

proc stop {message} {
  puts "signoff_views: ERROR $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

set corner [setting SIGNOFF_VIEWS_CORNER]
set netlist [setting SIGNOFF_VIEWS_NETLIST]
set spef [setting SIGNOFF_VIEWS_SPEF]
set source_lib [setting SIGNOFF_VIEWS_SOURCE]
set target_lib [setting SIGNOFF_VIEWS_TARGET]
set driver [setting SIGNOFF_VIEWS_CLOCK_DRIVER]
set driver_slew [setting SIGNOFF_VIEWS_CLOCK_SLEW]
set folder [file dirname $target_lib]
foreach file [list $netlist $spef $source_lib] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
puts "signoff_views: $corner corner from [file tail $source_lib]"

# Read the corner's cell libraries
foreach lib [setting SIGNOFF_VIEWS_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
if {[get_lib_cells -quiet */$driver] eq ""} {
  stop "no library of the $corner corner holds $driver"
}

# List the partition's ports from its netlist
set file [open $netlist]
set text [read $file]
close $file
set ports {}
foreach {line range name} [regexp -all -inline -line {^\s*(?:input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
  dict set ports $name $range
}
if {![dict exists $ports clk]} {
  stop "$netlist declares no clk port"
}

# Wrap two copies of the partition for the clock pin measurement. A copy of
# the top's clock leaf drives the clk pin of the first, so that the leaf sees
# the clock wire inside as flat timing does. A second copy of the leaf drives
# a lumped load, and the second partition gets its slew at the clk pin as an
# ideal ramp, as the view's arcs were timed. Wires of 1 mohm join the pins,
# so that the delay calculator reaches the parasitics inside.
set wrapper $folder/clock_probe_$corner.v
set file [open $wrapper w]
puts $file "module ring_stop_clock_probe (clock_in, clock_ideal);"
puts $file "  input clock_in;"
puts $file "  input clock_ideal;"
puts $file "  wire distributed;"
puts $file "  wire lumped;"
puts $file "  wire ideal;"
foreach copy {partition partition_ideal} {
  set connections($copy) {}
  dict for {name range} $ports {
    if {$name ne "clk"} {
      puts $file "  wire $range ${copy}_$name;"
      lappend connections($copy) ".$name\(${copy}_$name\)"
    }
  }
}
puts $file "  $driver driver_distributed (.A(clock_in), .Y(distributed));"
puts $file "  $driver driver_lumped (.A(clock_in), .Y(lumped));"
puts $file "  ring_stop partition (.clk(distributed), [join $connections(partition) {, }]);"
puts $file "  ring_stop partition_ideal (.clk(clock_ideal), [join $connections(partition_ideal) {, }]);"
puts $file "endmodule"
close $file

set wrapper_spef $folder/clock_probe_$corner.spef
set file [open $wrapper_spef w]
puts $file {*SPEF "ieee 1481-1999"
*DESIGN "ring_stop_clock_probe"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clock_ideal I

*D_NET distributed 0
*CONN
*I driver_distributed:Y O
*I partition:clk I
*RES
1 driver_distributed:Y partition:clk 0.001
*END

*D_NET clock_ideal 0
*CONN
*P clock_ideal I
*I partition_ideal:clk I
*RES
1 clock_ideal partition_ideal:clk 0.001
*END}
close $file

# Read both copies with the partition's sign-off extraction
if {[catch {read_verilog $netlist} message] || [catch {read_verilog $wrapper} message]} {
  stop "cannot read the netlists: $message"
}
if {[catch {link_design ring_stop_clock_probe} message]} {
  stop "cannot link the probe: $message"
}
foreach command [list "read_spef $wrapper_spef" "read_spef -path partition $spef" "read_spef -path partition_ideal $spef"] {
  if {[catch {eval $command} message]} {
    stop "$command: $message"
  }
}
# Both clocks fall at 500 ps, which each fall arrival loses below
create_clock -name probe -period 1000 -waveform {0 500} [get_ports clock_in]
create_clock -name ideal -period 1000 -waveform {0 500} [get_ports clock_ideal]
set_propagated_clock [all_clocks]
set_input_transition $driver_slew [get_ports clock_in]

# The flops of each copy
foreach copy {partition partition_ideal} {
  set flops($copy) {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $copy/* [get_full_name $pin]]
        && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops($copy) $pin
    }
  }
  if {[llength $flops($copy)] == 0} {
    stop "no flop found in $copy"
  }
}

proc mean_arrival {pins key} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin $key]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      stop "[get_full_name $pin] has no clock arrival ($key)"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The flops' mean clock arrival behind a lumped load on the leaf
proc lumped_arrival {load early edge} {
  global flops
  set_load $load [get_nets lumped]
  set slew [get_property [get_pins driver_lumped/Y] slew_${early}_$edge]
  set edge_time [expr {$edge eq "rise" ? 0.0 : 500.0}]
  set delay [expr {[get_property [get_pins driver_lumped/Y] arrival_${early}_$edge] - $edge_time}]
  set_input_transition -$edge -$early $slew [get_ports clock_ideal]
  return [expr {$delay + [mean_arrival $flops(partition_ideal) arrival_${early}_$edge] - $edge_time}]
}

# Find the lumped load on the leaf that gives the flops the same mean clock
# arrival as the clock net, for each edge and for early and late delays
set effective {}
foreach early {min max} {
  foreach edge {rise fall} {
    set target [expr {[mean_arrival $flops(partition) arrival_${early}_$edge] - ($edge eq "rise" ? 0.0 : 500.0)}]
    set low 0.0
    set high 20.0
    if {!([lumped_arrival $low $early $edge] <= $target && $target <= [lumped_arrival $high $early $edge])} {
      stop "the $early $edge clock arrival of $target ps lies outside 0 to $high fF of lumped load"
    }
    while {$high - $low > 1e-3} {
      set middle [expr {($low + $high) / 2}]
      if {[lumped_arrival $middle $early $edge] < $target} {
        set low $middle
      } else {
        set high $middle
      }
    }
    dict set effective ${early}_$edge [expr {($low + $high) / 2}]
    puts [format "signoff_views: %s %s clock arrival %.3f ps at %d flops, lumped load %.3f fF" \
      $early $edge $target [llength $flops(partition)] [dict get $effective ${early}_$edge]]
  }
}
puts [format "signoff_views: clk pin seen by %s at %s ps: rise %.3f to %.3f fF, fall %.3f to %.3f fF" \
  $driver $driver_slew [dict get $effective min_rise] [dict get $effective max_rise] \
  [dict get $effective min_fall] [dict get $effective max_fall]]

# Write the clk pin's capacitance into the view
set file [open $source_lib]
set lines [split [read -nonewline $file] \n]
close $file
set rise_low [dict get $effective min_rise]
set rise_high [expr {max($rise_low, [dict get $effective max_rise])}]
set fall_low [dict get $effective min_fall]
set fall_high [expr {max($fall_low, [dict get $effective max_fall])}]
set values [dict create \
  capacitance [format %.4f [expr {max($rise_high, $fall_high)}]] \
  rise_capacitance [format %.6f $rise_high] \
  fall_capacitance [format %.6f $fall_high] \
  rise_capacitance_range [format "(%.6f, %.6f)" $rise_low $rise_high] \
  fall_capacitance_range [format "(%.6f, %.6f)" $fall_low $fall_high]]
set pin ""
set written {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set pin ""
  }
  if {$pin eq "clk" && [regexp {^(\s*)(capacitance|rise_capacitance|fall_capacitance)\s*:\s*[-0-9.eE+]+\s*;\s*$} $line -> indent key]} {
    set line "$indent$key : [dict get $values $key];"
    lappend written $key
  } elseif {$pin eq "clk" && [regexp {^(\s*)(rise_capacitance_range|fall_capacitance_range)\s*\(.*\)\s*;\s*$} $line -> indent key]} {
    set line "$indent$key [dict get $values $key];"
    lappend written $key
  }
  lappend out $line
}
if {[lsort $written] ne [lsort [dict keys $values]]} {
  stop "the clk pin of $source_lib lacks some of [dict keys $values], found [lsort $written]"
}

# Write the view
set file [open $target_lib w]
puts $file [join $out \n]
close $file
puts "signoff_views: wrote $target_lib"
