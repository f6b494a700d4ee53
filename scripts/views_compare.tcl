# Slack at each partition pin of the top, timed on the partition's timing
# views or flat across the hierarchy, for one mode and corner

proc stop_unread {message} {
  puts "views_compare: ERROR $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop_unread "$name is not set"
  }
  return [string trim $::env($name)]
}

proc read_file {what command file} {
  if {![file readable $file]} {
    stop_unread "cannot read $what $file"
  }
  if {[catch {uplevel #0 [list {*}$command $file]} message]} {
    stop_unread "$what $file: $message"
  }
}

set method [setting VIEWS_METHOD]
set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set sdc [setting VIEWS_SDC]
set result [setting VIEWS_RESULT]
set partition [setting VIEWS_PARTITION]
set top [setting VIEWS_TOP]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# Read the kit and register-file Liberty of the corner, then the levels.
# On the views the partition is a cell of its timing view; flat, its netlist
# is linked into each instance and its parasitics are read for each copy.
foreach lib [setting VIEWS_LIBS] {
  read_file Liberty read_liberty $lib
}
if {$method eq "views"} {
  read_file "timing view" read_liberty [setting VIEWS_PARTITION_LIB]
} elseif {$method eq "flat"} {
  read_file netlist read_verilog [setting VIEWS_PARTITION_NETLIST]
} else {
  stop_unread "VIEWS_METHOD is $method, expected views or flat"
}
read_file netlist read_verilog [setting VIEWS_TOP_NETLIST]
if {[catch {link_design $top} message]} {
  stop_unread "cannot link $top: $message"
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  stop_unread "$top places no $partition"
}
foreach instance $partitions {
  set cell [get_cells $instance]
  if {($method eq "views") == [get_property $cell is_hierarchical]} {
    stop_unread "$instance is not linked to the [expr {$method eq {views} ? {timing view} : {netlist}}]"
  }
}
puts "views_compare: $method, $top with [llength $partitions] $partition instances"

# Read the constraints, then the parasitics, once: a second read_spef -path
# of the same file adds its wire capacitance to the first
set ::clock_tree_built 1
read_file constraints read_sdc $sdc
set_propagated_clock [all_clocks]
foreach variable {ring fabric} {
  if {[info exists ::$variable]} {
    puts "views_compare: budget $variable [lmap word [set ::$variable] {expr {[string match _* $word] ? [get_full_name $word] : $word}}]"
  }
}
read_file parasitics read_spef [setting VIEWS_TOP_SPEF]
if {$method eq "flat"} {
  foreach instance $partitions {
    read_file parasitics "read_spef -path $instance" [setting VIEWS_PARTITION_SPEF]
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check that the parasitics cover every net with a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop_unread "cannot find unannotated driver $name"
  }
  if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    incr missing
  }
}
if {$missing > 0} {
  stop_unread "$missing loaded nets have no parasitics"
}

# The pin group of a partition pin, by its port name
proc group_of {port} {
  switch -regexp -- $port {
    {^(clk)$} { return clock }
    {^ring_(in|out)_} { return ring }
    {^feedthrough_} { return feedthrough }
    {^completion_} { return completion }
    {^(scan_en|test_mode|scan_in|scan_out)} { return test }
    default { return local }
  }
}

# The worst slack of the paths through a pin, in the libraries' unit of ps,
# or "none" where no constrained path passes
proc pin_slack {pin check} {
  set value [get_property $pin slack_$check]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# On the views a partition pin is a leaf pin of the timing view's cell.
# Flat it is a hierarchical pin, and the paths through it pass the leaf
# pins of its net on the other side: the loads inside for an input, the
# loads outside for an output.
proc leaf_pins {instance pin} {
  global method
  if {$method eq "views"} {
    return [list $pin]
  }
  set inside [string equal [get_property $pin direction] input]
  set leaves {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[get_property $leaf is_hierarchical]} {
      continue
    }
    set name [get_full_name $leaf]
    set direction [get_property $leaf direction]
    if {[string first / $name] < 0} {
      # A port of the top, which ends a path leaving through an output
      if {!$inside && $direction eq "output"} {
        lappend leaves $leaf
      }
    } elseif {[string match "$instance/*" $name] == $inside && $direction eq "input"} {
      lappend leaves $leaf
    }
  }
  $connected finish
  return $leaves
}

# Write one row a pin: instance, port, group, direction, setup and hold slack
sta::worst_slack_cmd max
set out [open $result w]
puts $out "# views_compare $method $mode $corner, slack in ps of the paths through each pin"
set rows 0
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {$method eq "flat"} {
      set port [regsub {^.*/} [get_full_name $pin] {}]
    }
    set group [group_of [regsub {\[\d+\]$} $port {}]]
    if {$group eq "clock"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set leaves [leaf_pins $instance $pin]
    set slacks {}
    foreach check {max min} {
      set worst none
      foreach leaf $leaves {
        set value [pin_slack $leaf $check]
        if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
          set worst $value
        }
      }
      lappend slacks $worst
    }
    puts $out "$instance $port $group $direction [join $slacks { }]"
    incr rows
  }
}
close $out
if {$rows == 0} {
  stop_unread "no partition pin found"
}
puts "views_compare: $method $mode $corner, $rows partition pins in $result"
