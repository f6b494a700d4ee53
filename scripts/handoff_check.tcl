# Hand-off abstract and timing views of one level

proc handoff_stop {message} {
  puts "handoff_check: ERROR $message"
  exit 2
}

source [file join [file dirname [info script]] handoff_views.tcl]

set folder [handoff_setting HANDOFF_DIR]
set kit [handoff_setting HANDOFF_KIT]
set level [handoff_setting HANDOFF_LEVEL]
set work [handoff_setting HANDOFF_WORK]
set corners {slow typical fast}
suppress_message STA 1212

proc write_rows {file rows} {
  set out [open $file w]
  puts $out [join [lsort $rows] \n]
  close $out
}

# Read the abstract on the kit's technology
handoff_read LEF read_lef $kit/lef/asap7_tech_1x_201209.lef
handoff_read LEF read_lef $folder/$level/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "handoff_check: FAIL $level.lef holds no macro $level"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List its signal and supply pins
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set row "[$mterm getName] [string tolower [$mterm getIoType]]"
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $row
  } else {
    lappend signals $row
  }
}
write_rows $work/$level.lef_pins.txt $signals
write_rows $work/$level.lef_supplies.txt $supplies
puts [format "handoff_check: %s.lef macro %s, %.3f x %.3f um, %d signal and %d supply pins" $level $level \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength $signals] [llength $supplies]]

# List the pins of each corner's timing view, bit by bit, without the buses
# that group them
foreach corner $corners {
  set library ${level}_$corner
  handoff_read Liberty read_liberty $folder/$level/$library.lib
  set cell [get_lib_cells -quiet $library/$level]
  if {[llength $cell] != 1} {
    puts "handoff_check: FAIL $library.lib has no cell $level in a library $library"
    exit 1
  }
  set pins [get_lib_pins $library/$level/*]
  set buses {}
  foreach pin $pins {
    if {[regexp {^(.*)\[\d+\]$} [get_name $pin] -> bus]} {
      lappend buses $bus
    }
  }
  set rows {}
  foreach pin $pins {
    set name [get_name $pin]
    if {$name in $buses} {
      continue
    }
    lappend rows "$name [string map {bidirect inout} [get_property $pin direction]]"
  }
  write_rows $work/$level.${corner}_lib_pins.txt $rows
  puts "handoff_check: $library.lib cell $level, [llength $rows] pins"
}
