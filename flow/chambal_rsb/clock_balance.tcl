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

# Find the buffers whose loads are all the top's own register clock pins on
# the ring clock
proc top_leaf_buffers {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          incr registers
        }
      }
    }
    if {$loads == 0 || $loads != $registers} {
      continue
    }
    set output [sta::find_pin [$inst getName]/Y]
    if {$output eq "NULL" || $output eq ""} {
      continue
    }
    set clocks [get_property $output clocks]
    if {$clocks ne "" && [lsearch -exact [get_full_name $clocks] ring_clk] >= 0} {
      lappend leaves $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves]
}

# Give a cell's threshold voltage
proc cell_vt {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# Write the routed layout and netlist for sign-off's extraction and the
# timing of each swap, and list the candidates: each partition's branch
# buffers and the delay cells ahead of the top's own subtrees one by one,
# and the top's register leaves in groups of one threshold voltage. A
# candidate changes the threshold voltage of all its cells at once, which
# keeps the footprints and the pins, so the routing stands.
if {$::env(CLOCK_BALANCE_STEP) eq "write"} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ring_stop"} {
      foreach buffer [branch_buffers [$inst getName]] {
        lappend candidates [list [$buffer getName] [cell_vt $buffer] [list $buffer]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match top_clock_delay* [$inst getName]]} {
      lappend candidates [list [$inst getName] [cell_vt $inst] [list $inst]]
    }
  }
  set groups $::env(CLOCK_BALANCE_LEAF_GROUPS)
  foreach vt {R L SL} {
    set leaves [lmap inst [top_leaf_buffers] {expr {[cell_vt $inst] eq $vt ? $inst : [continue]}}]
    set size [expr {int(ceil([llength $leaves] / double($groups)))}]
    for {set group 0} {$group * $size < [llength $leaves]} {incr group} {
      lappend candidates [list top_leaves_${vt}_$group $vt [lrange $leaves [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]]
    }
  }
  set file [open $folder/candidates.txt w]
  foreach candidate $candidates {
    lassign $candidate name vt insts
    set others [lmap other {R L SL} {expr {$other eq $vt ? [continue] : $other}}]
    puts $file [concat $name $vt $others : [lmap inst $insts {$inst getName}]]
  }
  close $file
  puts "clock balance: [llength $candidates] candidates, [llength [top_leaf_buffers]] of them the top's register leaves in groups"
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
  set cells [lassign $line name from to :]
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [cell_vt $inst] ne $from} {
      utl::error FLW 71 "Clock balance: $cell of $name is not at threshold voltage $from."
    }
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$to master
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr swaps
  }
  puts "clock balance: $name from $from to $to, [llength $cells] cells"
}
close $file
puts "clock balance: $swaps threshold voltage swaps"
write_db $::env(RESULTS_DIR)/5_route.odb
