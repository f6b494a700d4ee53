# Clock arrivals of every register and clock net, flat across the levels

proc stop_unread {message} {
  puts "clock_arrivals: ERROR $message"
  exit 2
}

if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  stop_unread "cannot load the flat design: $message"
}
if {!$flat_tree} {
  stop_unread "no clock tree is built"
}
set out [open [flat_setting CLOCK_ARRIVALS] w]

# Late and early arrival at each register's clock pin
set count 0
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    stop_unread "no clock arrival at [get_full_name $pin]"
  }
  puts $out "register [get_full_name $pin] $late $early"
  incr count
}

# Each net of the trees, walked down from the clock ports: its driver, its
# cell, its loads and the late arrival at the driver
set todo [list [get_nets ring_clk] [get_nets fab_clk]]
set seen {}
while {[llength $todo] > 0} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set arrival [get_property $driver arrival_max_rise]
    set driver [get_full_name $driver]
  } else {
    lassign {port - 0} driver cell arrival
  }
  foreach load $loads {
    set instance [get_cells -of_objects $load]
    if {[get_property $instance is_hierarchical]
        || [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [get_property $instance ref_name]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend todo $next
      }
    }
  }
  puts $out "net $name $driver $cell $arrival [join [lmap load $loads {get_full_name $load}] ,]"
}
close $out
puts "clock_arrivals: $count registers and [dict size $seen] clock nets written"
