# Hand-off timing of one level, mode and corner

proc handoff_stop {message} {
  puts "handoff_timing: ERROR $message"
  exit 2
}

source [file join [file dirname [info script]] handoff_views.tcl]

set level [handoff_setting HANDOFF_LEVEL]
set mode [handoff_setting HANDOFF_MODE]
set corner [handoff_setting HANDOFF_CORNER]
set sdc [handoff_setting HANDOFF_SDC]
set result [handoff_setting HANDOFF_RESULT]

# Refuse constraints that reach outside the folder
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {![string match "# Generated file, do not edit.*" $sdc_text]} {
  handoff_stop "$sdc is not a generated hand-off SDC"
}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*(source|read_sdc)\M} $line]} {
    handoff_stop "$sdc reads another file: [string trim $line]"
  }
}

# Read the level, then the constraints, then time as sign-off does, with
# propagated clocks and on-chip variation
suppress_message STA 1212
set spefs [handoff_read_level [list $corner]]
handoff_read constraints read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check that the parasitics cover every net with a load. Drivers of nets
# without loads are left out by extraction and need nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  handoff_stop "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # Find the net of a port by its name, because the timer takes no port
  # in get_nets -of_objects
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    handoff_stop "cannot find unannotated driver $name"
  }
  if {$net ne "" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  handoff_stop "[llength $missing] loaded nets have no parasitics in [lindex $spefs 0], such as [lindex $missing 0]"
}

# Check that every partition instance has the partition's timing view of
# this corner
set level_partition [handoff_setting HANDOFF_PARTITION]
if {$level ne $level_partition} {
  set instances [get_cells -quiet -filter "ref_name == $level_partition" *]
  if {[llength $instances] == 0} {
    handoff_stop "$level places no $level_partition"
  }
  foreach instance $instances {
    set view [get_lib_cells -quiet -of_objects $instance]
    if {$view eq "" || [get_name [get_property $view library]] ne "${level_partition}_$corner"} {
      handoff_stop "[get_full_name $instance] has no timing view from ${level_partition}_$corner.lib"
    }
  }

  # Hold every connection of the netlist to the abstract's pins, bit by
  # bit, because the link leaves out a connection to a pin that the
  # abstract lacks without a word
  set netlist_file [open [handoff_setting HANDOFF_DIR]/$level/$level.v]
  set netlist_text [read $netlist_file]
  close $netlist_file
  set master [[ord::get_db] findMaster $level_partition]
  set buses {}
  foreach mterm [$master getMTerms] {
    dict incr buses [regsub {\[\d+\]$} [$mterm getName] {}]
  }
  set found 0
  foreach {- name body} [regexp -all -inline "\\m$level_partition\\s+(\\S+)\\s*\\((\[^;\]*)\\);" $netlist_text] {
    incr found
    set bits 0
    foreach {- pin net} [regexp -all -inline {\.\s*([^\s(]+)\s*\(\s*(\{[^\}]*\}|[^\s\)]*)\s*\)} $body] {
      if {![dict exists $buses $pin]} {
        handoff_stop "$name connects $pin, which $level_partition.lef lacks"
      }
      if {$net eq ""} {
        continue
      }
      set items [split [string trim $net "{} \n"] ,]
      foreach item $items {
        if {[string match *:* $item]} {
          handoff_stop "cannot count the bits of $name/$pin: $item"
        }
      }
      incr bits [llength $items]
    }
    set instance [[ord::get_db_block] findInst $name]
    if {$instance eq "NULL"} {
      handoff_stop "the linked $level has no instance $name"
    }
    set linked 0
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr linked
      }
    }
    if {$linked != $bits} {
      handoff_stop "$name connects $bits bits in $level.v, of which $linked reach pins of $level_partition.lef"
    }
  }
  if {$found != [llength $instances]} {
    handoff_stop "found $found instantiations of $level_partition in $level.v, and [llength $instances] instances"
  }
  puts "handoff_timing: $level links [llength $instances] $level_partition instances to ${level_partition}_$corner.lib\
    and $level_partition.lef, every connected bit on a pin of the abstract"
}

# Write the netlist's ports, where asked
if {[info exists ::env(HANDOFF_PORTS)]} {
  set rows {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output inout bidirect}} {
      lappend rows "[get_full_name $port] [string map {bidirect inout} $direction]"
    }
  }
  set out [open $::env(HANDOFF_PORTS) w]
  puts $out [join [lsort $rows] \n]
  close $out
}

# Measure the worst slack of each check in ns
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  handoff_stop "$sdc defines no clock"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  handoff_stop "no constrained path in $level"
}
set line [format "%s %s %s setup %.6f hold %.6f" $level $mode $corner $setup $hold]
set out [open $result w]
puts $out $line
close $out
puts "handoff_timing: $line ns, [file tail $sdc] on [file tail [lindex $spefs 0]]"
