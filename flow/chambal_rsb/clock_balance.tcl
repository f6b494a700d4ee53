# Clock balance on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set folder $::env(CLOCK_BALANCE_DIR)
set block [ord::get_db_block]

# Find the clock buffers that only one partition's pin sees, from the pin up
# to the first buffer whose input net has other loads
proc branch_buffers {partition} {
  set net [[[$::block findInst $partition] findITerm clk] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
  return $buffers
}

# Give a cell's other threshold voltages
proc flavors {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  set others {}
  foreach other {R L SL} {
    if {$other ne $vt && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
      lappend others $stem$other
    }
  }
  return $others
}

# Write the routed layout and netlist for sign-off's extraction and the
# timing of each swap, and list the candidates: each partition's branch
# buffers and the delay cells ahead of the top's own subtrees. A swap of
# threshold voltage keeps the footprint and the pins, so the routing stands.
if {$::env(CLOCK_BALANCE_STEP) eq "write"} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ring_stop"} {
      lappend candidates {*}[branch_buffers [$inst getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match top_clock_delay* [$inst getName]]} {
      lappend candidates $inst
    }
  }
  set file [open $folder/candidates.txt w]
  foreach inst $candidates {
    puts $file "[$inst getName] [[$inst getMaster] getName] [flavors $inst]"
  }
  close $file
  puts "clock balance: [llength $candidates] clock buffers may change threshold voltage"
  write_def $folder/5_route.def
  write_verilog $folder/5_route.v -remove_cells [find_physical_only_masters]
  exit
}

# Apply the chosen swaps
set file [open $folder/swaps.txt]
set swaps 0
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 71 "Clock balance: $name is not a $from."
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  incr swaps
  puts "clock balance: $name from $from to $to"
}
close $file
puts "clock balance: $swaps threshold voltage swaps"
write_db $::env(RESULTS_DIR)/5_route.odb
