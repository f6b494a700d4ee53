# Self-contained hand-off constraints

proc handoff_stop {message} {
  puts "handoff_sdc: ERROR $message"
  exit 2
}

source [file join [file dirname [info script]] handoff_views.tcl]

set level [handoff_setting HANDOFF_LEVEL]
set committed [handoff_setting HANDOFF_SDC]
set target [handoff_setting HANDOFF_SDC_OUT]
# The corners to resolve at: one for a mode's constraints, which are written
# for each corner as sign-off resolves them, one corner a session; all three
# for the partition's flow constraints
set corners [handoff_setting HANDOFF_CORNERS]
foreach corner $corners {
  if {$corner ni {slow typical fast}} {
    handoff_stop "HANDOFF_CORNERS names '$corner', not slow, typical or fast"
  }
}
if {[llength $corners] == 0} {
  handoff_stop "HANDOFF_CORNERS names no corner"
}

# Read the committed constraints and find the budgets that they take from
# the clock arrivals
if {![file readable $committed]} {
  handoff_stop "cannot read $committed"
}
set source_file [open $committed]
set lines [split [read -nonewline $source_file] \n]
close $source_file
set arrivals {}
set procedure_lines {}
set index 0
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set arrivals $index [list $variable $clock]
  } elseif {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend procedure_lines $index
  } elseif {[regexp {\m(at_mean_arrival|mean_clock_arrival|source|read_sdc)\M} [regsub {#.*} $line {}]]} {
    handoff_stop "$committed line [expr {$index + 1}] cannot be resolved: [string trim $line]"
  }
  incr index
}
if {[llength $procedure_lines] != 1 || [dict size $arrivals] == 0} {
  handoff_stop "$committed has [llength $procedure_lines] lines that source the SDC procedures and\
    [dict size $arrivals] budgets at a mean arrival, expected one and at least one"
}

# Time the routed level at the corners named. With one corner, each
# reference pin is the register nearest its clock's mean arrival at that
# corner, which sign-off picks when it times that corner; with several, the
# register nearest the mean at all of them.
suppress_message STA 1212

# With several corners loaded, the register files' single typical view is read
# for each corner (STA-1140), and the kit's fast and slow libraries differ in
# a few XOR arcs (STA-1111). Neither changes a clock arrival.
suppress_message STA 1140
suppress_message STA 1111
set spefs [handoff_read_level $corners]
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $committed]} message]} {
  handoff_stop "$committed: $message"
}

# Resolve each budget to its reference pin, and note the mean arrivals
set resolved {}
dict for {index entry} $arrivals {
  lassign $entry variable clock
  if {![info exists ::$variable]} {
    handoff_stop "$committed did not set $variable"
  }
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    handoff_stop "$variable is '$words', not a clock with a reference pin; the clock tree has no arrivals"
  }
  set pin [get_full_name [lindex $words 3]]
  set means {}
  foreach corner $corners {
    lappend means [format "%.1f ps %s" [mean_clock_arrival $clock $corner] $corner]
  }
  dict set resolved $index [list $variable $clock $pin [join $means ", "]]
  puts "handoff_sdc: $level $clock reference pin $pin, mean arrival [join $means {, }]"
}

# Describe the inputs
proc digest {file} {
  return [lindex [exec sha256sum $file] 0]
}
set layout_lines {}
foreach file [concat [list [handoff_setting HANDOFF_DIR]/$level/$level.v] $spefs] {
  lappend layout_lines "#   [file tail $file] sha256 [digest $file]"
}

# Write the header, then the committed lines with the budgets resolved
set out [open $target w]
puts $out "# Generated file, do not edit. Written by scripts/handoff_sdc.tcl from the committed"
puts $out "# [handoff_setting HANDOFF_SDC_NAME] ([handoff_setting HANDOFF_SDC_REVISION], sha256 [digest $committed]),"
puts $out "# resolved against the routed $level netlist of this folder and the extraction of that layout"
puts $out "# that sign-off timed, one file a corner:"
puts $out [join $layout_lines \n]
if {[llength $corners] == 1} {
  puts $out "# For the $corners corner only. Each reference pin is the register clock pin"
  puts $out "# nearest its clock's mean arrival at this corner, as sign-off resolves it when"
  puts $out "# it times this corner. Regenerate this file whenever the layout or the"
  puts $out "# constraints change."
} else {
  puts $out "# Each reference pin is the register clock pin nearest its clock's mean arrival"
  puts $out "# at the [join $corners {, }] corners together. Regenerate this file whenever"
  puts $out "# the layout or the constraints change."
}
puts $out ""
set index 0
foreach line $lines {
  if {$index in $procedure_lines} {
    incr index
    continue
  }
  if {[dict exists $resolved $index]} {
    lassign [dict get $resolved $index] variable clock pin means
    puts $out "# Clock pin nearest the mean $clock arrival ($means)"
    puts $out "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  } else {
    puts $out $line
  }
  incr index
}
puts $out ""
puts $out "# Propagate the clocks through the routed tree"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "handoff_sdc: wrote $target"
