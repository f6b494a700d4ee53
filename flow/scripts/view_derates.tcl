# On-chip variation in the setup and hold checks of a timing view
#
# The timing-model writer takes the derates out of the session while it
# works, so a view's setup and hold checks hold the level's internal data
# and clock delays underated. The level above derates only delay arcs, never
# check arcs, so a view written as it comes is kinder than the same path
# timed flat: by 5% of the internal data delay plus 5% of the internal clock
# latency, 15 to 25 ps on the partition at the slow corner.
#
# view_derate_checks measures, for each input and each clock, how much the
# worst setup and hold slack from that input falls when the derates of the
# level's constraints are applied, and adds that amount to every entry of
# the matching check table of the view. Clock-to-output and input-to-output
# arcs are delays, which the level above derates itself, and stay as written.
#
# The view also gives each input one lumped capacitance, the whole wire
# inside and its loads. The level above then times its driver against that
# lumped load, which is slower than the same driver against the distributed
# wire, whose far end is shielded by the wire's resistance. That makes data
# arrive later, which is pessimistic for setup and kind for hold, by at most
# about the wire's own delay: up to 5 ps was seen on a 21 fF input wire of
# the partition. Each hold table therefore also takes the delay of its
# input's wire, from the pin to its farthest load, with the pin driven
# ideally.

proc view_derate_stop {message} {
  puts "views: ERROR $message"
  exit 1
}

# The set_timing_derate lines of a constraints file
proc view_derate_lines {sdc} {
  if {![file readable $sdc]} {
    view_derate_stop "cannot read $sdc for its derates"
  }
  set source [open $sdc]
  set lines [lsearch -all -inline -regexp [split [read $source] \n] {^\s*set_timing_derate\M}]
  close $source
  if {[llength $lines] == 0} {
    view_derate_stop "$sdc sets no derate"
  }
  return $lines
}

# Worst slack from each input, in the libraries' time unit, for each check
# and input transition: {port,max_rise value ...}
proc view_derate_slacks {inputs} {
  set slacks {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach key {max_rise max_fall min_rise min_fall} {
      set value [get_property $port slack_$key]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        dict set slacks $name,$key $value
      }
    }
  }
  return $slacks
}

# The delay of each input's wire inside the level, from the pin to its
# farthest load, with the pin driven ideally: {port delay ...}
proc view_derate_wires {inputs} {
  set wires {}
  foreach port $inputs {
    set worst 0.0
    foreach net [get_nets -quiet -of_objects $port] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach key {arrival_max_rise arrival_max_fall} {
          set value [get_property $load $key]
          if {[string is double -strict $value] && abs($value) < 1e20} {
            set worst [expr {max($worst, $value)}]
          }
        }
      }
    }
    dict set wires [get_full_name $port] $worst
  }
  return $wires
}

# Measure the derates' cost of each input's checks. Returns
# {clock {port,max_rise cost ...} ...}. It changes the session's input
# delays, exceptions and derates, so it runs after the view is written.
proc view_derate_costs {derate_lines} {
  set ::sta_recovery_removal_checks_enabled 1
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  if {[llength $inputs] == 0} {
    view_derate_stop "the level has no data inputs"
  }

  # Measurement only: paths to the outputs are delay arcs of the view, not
  # checks, and are left out of the inputs' slack
  set_false_path -to [all_outputs]
  set costs {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # Launch every input at the clock's edge with no latency, as the model
    # writer does, and keep only the paths that this clock captures
    foreach any [all_clocks] {
      unset_input_delay -clock $any $inputs
    }
    set_input_delay 0 -clock $clock $inputs
    set others [lsearch -all -inline -not -exact [lmap other [all_clocks] {get_name $other}] $name]
    foreach other $others {
      set_false_path -from [get_clocks $other]
      set_false_path -to [get_clocks $other]
    }
    unset_timing_derate
    set plain [view_derate_slacks $inputs]
    if {![info exists wires]} {
      set wires [view_derate_wires $inputs]
    }
    foreach line $derate_lines {
      if {[catch {uplevel #0 $line} message]} {
        view_derate_stop "cannot apply '$line': $message"
      }
    }
    set derated [view_derate_slacks $inputs]
    unset_timing_derate
    foreach other $others {
      unset_path_exceptions -from [get_clocks $other]
      unset_path_exceptions -to [get_clocks $other]
    }
    set cost {}
    dict for {key value} $plain {
      if {![dict exists $derated $key]} {
        view_derate_stop "$key has a slack without derates and none with them"
      }
      set extra 0.0
      if {[string match *,min_* $key]} {
        set extra [dict get $wires [lindex [split $key ,] 0]]
      }
      dict set cost $key [expr {max(0.0, $value - [dict get $derated $key]) + $extra}]
    }
    dict set costs $name $cost
  }
  return $costs
}

# Add each check's cost to its table in the written view
proc view_derate_write {lib costs clock_of_pin} {
  set source [open $lib]
  set lines [split [read -nonewline $source] \n]
  close $source
  set pin ""
  set related ""
  set check ""
  set table ""
  set changed 0
  set largest {max 0.0 min 0.0}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set check ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      switch -regexp -- $type {
        {^(setup|recovery)_} { set check max }
        {^(hold|removal)_} { set check min }
        {^(min_pulse_width|minimum_period)$} { set check clock }
        default { set check "" }
      }
    }

    # A constraint table of a setup or hold check takes its cost
    if {[regexp {^\s*(\w+)\s*\(.*\)\s*\{\s*$} $line -> group]} {
      set table ""
      if {[regexp {^(rise|fall)_constraint$} $group -> edge] && $check ne "clock"} {
        if {$check eq ""} {
          view_derate_stop "$lib: a constraint of $pin outside a setup or hold check"
        }
        if {![dict exists $clock_of_pin $related]} {
          view_derate_stop "$lib: $pin is checked against $related, which is no clock of the level"
        }
        set clock [dict get $clock_of_pin $related]
        set key $pin,${check}_$edge
        if {![dict exists $costs $clock $key]} {
          view_derate_stop "$lib: no measured slack for the $check check of $pin ($edge) against $clock"
        }
        set table $key
        set cost [dict get $costs $clock $key]
        dict set largest $check [expr {max([dict get $largest $check], $cost)}]
        incr changed
      }
    } elseif {[string match *_constraint* $line] && $check ne "clock"} {
      view_derate_stop "$lib: cannot read the constraint line '[string trim $line]' of $pin"
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*(values\()?"[-0-9.,eE+]+"(,\\|\);)\s*$} $line]} {
      set numbers {}
      regexp {"([^"]*)"} $line -> numbers
      set shifted [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $cost}]}] ,]
      set line [string map [list "\"$numbers\"" "\"$shifted\""] $line]
    } elseif {$table ne ""} {
      view_derate_stop "$lib: cannot read the table line '[string trim $line]' of $table"
    }
    lappend out $line
  }
  if {$changed == 0} {
    view_derate_stop "$lib holds no setup or hold table"
  }
  set target [open $lib w]
  puts $target [join $out \n]
  close $target
  puts [format "views: derates added to %d check tables of %s, up to %.1f ps on setup and %.1f ps on hold" \
    $changed [file tail $lib] [dict get $largest max] [dict get $largest min]]
}

# Measure and write
proc view_derate_checks {lib sdc} {
  set clock_of_pin {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_pin [get_full_name $source] [get_name $clock]
    }
  }
  set costs [view_derate_costs [view_derate_lines $sdc]]
  view_derate_write $lib $costs $clock_of_pin
}
