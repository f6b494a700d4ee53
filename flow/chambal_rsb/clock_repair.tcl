# Timing repair behind the clock tree

# Read the constraints again with the tree built, so that every port
# budget counts from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree as built
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_arrivals $::env(REPORTS_DIR)/4_cts_clock_built.txt

# Balance each partition's clock pin against the top's mean. A partition's
# registers arrive by its measured mean insertion after its pin, at the slew
# that the pin sees. The tree builder balances the pin by the view's clock
# tree delays, which leaves the partition's registers late, since most of
# them lie near the view's longest delay. Where every partition is late, the
# top's own sinks are delayed; then a late partition pin is moved up the
# tree, to the net of an earlier buffer, and an early one gets a delay
# buffer. A move goes the way of the middle of the late offset at the slow
# corner and the early one at the fast corner, and the trial that leaves
# the smaller of the two worst is taken. The partitions' trees and the top's
# scale differently between the corners, and a delay cell's threshold
# voltage sets how its delay scales, so the cell can close both.
proc partition_offsets {pin} {
  if {![info exists ::top_clock_pins]} {
    set ::top_clock_pins {}
    foreach clock_pin [get_pins -hierarchical */CLK] {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $clock_pin] ref_name]]
          && [lsearch -exact [get_full_name [get_property $clock_pin clocks]] ring_clk] >= 0} {
        lappend ::top_clock_pins $clock_pin
      }
    }
  }
  set late_sum 0.0
  set early_sum 0.0
  foreach clock_pin $::top_clock_pins {
    set late_sum [expr {$late_sum + [get_property $clock_pin arrival_max_rise]}]
    set early_sum [expr {$early_sum + [get_property $clock_pin arrival_min_rise]}]
  }
  set count [llength $::top_clock_pins]
  set late_offset [expr {$late_sum / $count - [lindex [partition_arrivals $pin] 1]}]
  set early_offset [expr {$early_sum / $count - [partition_early_mean $pin]}]
  return [list $late_offset $early_offset]
}

proc partition_offset {pin} {
  lassign [partition_offsets $pin] late early
  return [expr {($late + $early) / 2}]
}

proc partition_cost {pin} {
  lassign [partition_offsets $pin] late early
  return [expr {max(abs($late), abs($early))}]
}

# Give the worst offset that the routed balance can leave for a partition.
# Its threshold-voltage swaps move every offset along one line, the fast
# corner's early one by swap_ratio of the slow corner's late one (0.27 to
# 0.31 for the swaps timed on the routed top of release 2.0.2), up to
# swap_range ps at the slow corner either way. A cell that parts the two
# corners across that line leaves what no swap can take back.
set ::swap_ratio 0.3
set ::swap_range 6
proc partition_balanced_offset {pin} {
  lassign [partition_offsets $pin] late early
  set ratio $::swap_ratio
  set range $::swap_range
  set best [expr {max(abs($late), abs($early))}]
  for {set step [expr {-10 * $range}]} {$step <= 10 * $range} {incr step} {
    set shift [expr {$step / 10.0}]
    set best [expr {min($best, max(abs($late - $shift), abs($early - $ratio * $shift)))}]
  }
  return $best
}

# Judge a trim by what the balance can leave, and add a fifth of the worse
# offset as it stands, so that of two cells that the balance can close
# alike, the one nearer the aim is taken
proc partition_trim_cost {pin} {
  return [expr {[partition_balanced_offset $pin] + 0.2 * [partition_cost $pin]}]
}

# Find the net that drives a buffer's input
proc buffer_input_net {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Find the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take out buffers that no longer drive anything, from a net upwards
proc remove_dead_buffers {net} {
  while {$net ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set input [buffer_input_net $driver]
    if {$input eq ""} {
      return
    }
    puts "clock repair: removing [$driver getName], which drives nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Connect a partition pin to a net of the tree through up to two new
# buffers: one beside the net's driver, which keeps the long wire off that
# net, and one that the tool places near the pin. An empty cell name leaves
# that buffer out.
proc hang_pin {pin pin_term net branch_cell pin_cell base} {
  $pin_term disconnect
  $pin_term connect $net
  if {$branch_cell ne ""} {
    lassign [[net_driver $net] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $branch_cell -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${base}_clock_branch -net_name ${base}_clock_branch
  }
  if {$pin_cell ne ""} {
    insert_buffer -buffer_cell $pin_cell -load_pins [list $pin] \
      -buffer_name ${base}_clock_lift -net_name ${base}_clock_lift
  }
  estimate_parasitics -placement
}

# Take a trial back: remove its buffers and put the pin on its old net
proc unhang_pin {pin_term old_net base} {
  set net [$pin_term getNet]
  $pin_term disconnect
  $pin_term connect $old_net
  while {$net ne "NULL" && $net ne $old_net && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "${base}_clock_*" [$driver getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Take a trial delay buffer out again and put the pin back on its old net
proc remove_delay_buffer {buffer_name pin_term net} {
  set buffer [[ord::get_db_block] findInst $buffer_name]
  set buffer_net [[$buffer findITerm Y] getNet]
  $pin_term disconnect
  $pin_term connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

# Find the worst clock slew on the nets from a partition pin back to a net
proc branch_slew {pin_term stop_net} {
  set worst 0.0
  set net [$pin_term getNet]
  while {$net ne "NULL" && $net ne $stop_net} {
    set worst [expr {max($worst, [net_slew $net])}]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $worst
}

# Find the worst clock slew on a net's loads at the slow corner
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
  }
  return $worst
}

# List the cells to try, every drive at RVT and LVT. SLVT delay cells ahead
# of the top's sinks and the partitions' pins parted the slow and the fast
# corner by up to 16 ps after routing, where the flow's estimates had 6.
set delay_cells {}
foreach vt {R L} {
  foreach cell {HB1xp67 BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8} {
    lappend delay_cells ${cell}_ASAP7_75t_$vt
  }
}
set branch_cells [list "" BUFx16f_ASAP7_75t_R]
set lift_cells [list "" BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R]
set slew_limit 45.0

# Find the buffers on the paths from the clock port to the partitions'
# clock pins, and give the input pins of every other load on those paths.
# Each leads to a subtree of the top's own sinks.
proc top_sink_roots {} {
  set path_buffers {}
  set path_nets {}
  foreach inst [get_cells -filter "ref_name == ring_stop" u_ring_stop*] {
    set net [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm clk] getNet]
    while {$net ne "" && [lsearch -exact $path_nets $net] < 0} {
      lappend path_nets $net
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set input [buffer_input_net $driver]
      if {$input eq "" || [llength [$input getBTerms]] > 0} {
        break
      }
      lappend path_buffers $driver
      set net $input
    }
  }
  set roots {}
  foreach net $path_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [lsearch -exact $path_buffers $inst] < 0 && [[$inst getMaster] getName] ne "ring_stop"} {
        lappend roots [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $roots
}

# Find the largest offset of any partition from its aim
proc worst_partition_offset {} {
  set worst 0.0
  foreach pin [get_pins u_ring_stop*/clk] {
    set offset [partition_offset $pin]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Check that every partition's clock pin still reaches the clock port
# through buffers
proc check_partition_clocks {step} {
  puts "clock repair: checking the partition clock paths after $step"
  foreach pin_term [lmap inst [get_cells -filter "ref_name == ring_stop" u_ring_stop*] {[[ord::get_db_block] findInst [get_full_name $inst]] findITerm clk}] {
    set net [$pin_term getNet]
    set hops 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $hops < 30} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        set net "NULL"
        break
      }
      set input_net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
          break
        }
      }
      set net $input_net
      incr hops
    }
    if {$net eq "NULL" || $hops >= 30} {
      utl::error FLW 60 "After $step, [[$pin_term getInst] getName]/clk no longer reaches a clock port."
    }
  }
  puts "clock repair: after $step every partition clock pin reaches its port"
}

# Find the register clock pins below a load pin of the tree
proc subtree_sinks {root} {
  set inst [get_cells -of_objects $root]
  set master [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $root]
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return {}
  }
  set sinks {}
  set output [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  foreach load [get_pins -of_objects $output -filter "direction == input"] {
    lappend sinks {*}[subtree_sinks $load]
  }
  return $sinks
}

proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay the top's sinks while every partition is late. Each subtree of the
# top's sinks gets up to three cells in a chain, each the one that brings
# its registers nearest to the shift that the partitions need, since one
# cell for every subtree delayed a small subtree far less than a large one
# and spread the top's registers by 28 ps.
set stage 0
set worst [worst_partition_offset]
while {$worst < -$::env(PARTITION_CLOCK_TOLERANCE) && $stage < 3} {
  set shift [expr {-$worst}]
  set chosen {}
  foreach root [top_sink_roots] {
    set sinks [subtree_sinks $root]
    if {[llength $sinks] == 0} {
      puts "clock repair: subtree at [get_full_name $root] holds no register"
      continue
    }
    set before [mean_arrival $sinks]
    set cells {}
    set remaining $shift
    while {[llength $cells] < 3 && $remaining > $::env(PARTITION_CLOCK_TOLERANCE)} {
      set best_cell ""
      set best_error $remaining
      foreach cell $delay_cells {
        set start [mean_arrival $sinks]
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $root] \
          -buffer_name top_clock_delay -net_name top_clock_delay]]
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $sinks] - $start - $remaining)}]
        set inst [[ord::get_db_block] findInst $buffer]
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {$error < $best_error} {
          set best_cell $cell
          set best_error $error
        }
      }
      if {$best_cell eq ""} {
        break
      }
      insert_buffer -buffer_cell $best_cell -load_pins [list $root] -buffer_name top_clock_delay \
        -net_name top_clock_delay
      estimate_parasitics -placement
      lappend cells $best_cell
      set remaining [expr {$shift - ([mean_arrival $sinks] - $before)}]
    }
    if {[llength $cells] > 0} {
      lappend chosen $root $cells
      puts [format "clock repair: subtree at %s, %d registers, %s, %.1f ps off the shift" \
        [get_full_name $root] [llength $sinks] [join $cells " and "] [expr {-$remaining}]]
    }
  }
  estimate_parasitics -placement
  if {[llength $chosen] == 0} {
    break
  }
  set worst [worst_partition_offset]
  incr stage
  puts [format "clock repair: the top's sinks delayed by %.1f ps at %d subtrees, worst partition %.1f ps from its aim" \
    $shift [expr {[llength $chosen] / 2}] $worst]
}

set tolerance $::env(PARTITION_CLOCK_TOLERANCE)
# Balance every partition twice, since each move shifts the top's mean
foreach pass {1 2} {
  foreach pin [get_pins u_ring_stop*/clk] {
    set name [get_full_name $pin]
    set partition [get_full_name [get_cells -of_objects $pin]]
    set pin_term [[[ord::get_db_block] findInst $partition] findITerm clk]
    regsub -all {\W} $partition _ base
    set offset [partition_offset $pin]
    set cost [partition_cost $pin]
    puts [format "clock repair: %s at first %.1f ps from its aim, %.1f ps at the worse corner" $name $offset $cost]

    # Move a late pin up the tree, trying each earlier net with each cell
    set stage 0
    while {$offset < 0 && $cost > $tolerance && $stage < 2} {
      set old_net [$pin_term getNet]
      set candidates {}
      set net $old_net
      for {set level 1} {$level <= 2} {incr level} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        set net [buffer_input_net $driver]
        if {$net eq "" || [llength [$net getBTerms]] > 0} {
          break
        }
        lappend candidates $net
      }
      set best ""
      set best_cost $cost
      foreach net $candidates {
        foreach branch_cell $branch_cells {
          foreach pin_cell $lift_cells {
            if {$branch_cell eq "" && $pin_cell eq ""} {
              continue
            }
            hang_pin $pin $pin_term $net $branch_cell $pin_cell $base
            set trial_cost [partition_cost $pin]
            set slew [expr {max([net_slew $net], [branch_slew $pin_term $net])}]
            unhang_pin $pin_term $old_net $base
            if {$slew <= $slew_limit && $trial_cost < $best_cost} {
              set best [list $net $branch_cell $pin_cell]
              set best_cost $trial_cost
            }
          }
        }
      }
      estimate_parasitics -placement
      if {$best eq ""} {
        break
      }
      lassign $best net branch_cell pin_cell
      hang_pin $pin $pin_term $net $branch_cell $pin_cell $base
      remove_dead_buffers $old_net
      estimate_parasitics -placement
      set offset [partition_offset $pin]
      set cost [partition_cost $pin]
      incr stage
      puts [format "clock repair: %s moved to %s through %s, %.1f ps from its aim, %.1f ps at the worse corner" \
        $name [$net getName] [join [lsearch -all -inline -not -exact [list $branch_cell $pin_cell] ""] " and "] \
        $offset $cost]
    }

    # Delay an early pin, trying each cell
    set stage 0
    while {$offset > 0 && $cost > $tolerance && $stage < 4} {
      set best_cell ""
      set best_cost $cost
      foreach cell $delay_cells {
        set net [$pin_term getNet]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
          -buffer_name ${base}_clock_delay -net_name ${base}_clock_delay]
        estimate_parasitics -placement
        set trial_cost [partition_cost $pin]
        remove_delay_buffer [get_full_name $buffer] $pin_term $net
        if {$trial_cost < $best_cost} {
          set best_cell $cell
          set best_cost $trial_cost
        }
      }
      estimate_parasitics -placement
      if {$best_cell eq ""} {
        break
      }
      insert_buffer -buffer_cell $best_cell -load_pins [list $pin] \
        -buffer_name ${base}_clock_delay -net_name ${base}_clock_delay
      estimate_parasitics -placement
      set offset [partition_offset $pin]
      set cost [partition_cost $pin]
      incr stage
      puts [format "clock repair: %s delayed by %s, %.1f ps from its aim, %.1f ps at the worse corner" \
        $name $best_cell $offset $cost]
    }
  }
}
check_partition_clocks balancing
detailed_placement
estimate_parasitics -placement

# Trim each partition by the size and threshold voltage of the buffer that
# drives its pin alone, which moves it by 1 to 3 ps where a move or a delay
# cell moves it by 9 ps or more. Trim again after legalizing, which moves
# the resized buffers. The sizes part the slow and the fast corner by
# different amounts, mostly through the slew at the pin, which the
# partition's insertion follows, so the trim is judged by what the routed
# balance can close, not by the worse corner as it stands.
set trim_cells {}
foreach vt {R L} {
  foreach size {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
    lappend trim_cells ${size}_ASAP7_75t_$vt
  }
}
foreach pass {1 2} {
  foreach pin [get_pins u_ring_stop*/clk] {
    set pin_term [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk]
    set driver [net_driver [$pin_term getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]
        || [llength [[$pin_term getNet] getITerms]] != 2} {
      puts "clock repair: [get_full_name $pin] has no buffer of its own to trim"
      continue
    }
    set best [$driver getMaster]
    set best_cost [partition_trim_cost $pin]
    foreach cell $trim_cells {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial_cost [partition_trim_cost $pin]
      if {$trial_cost < $best_cost - 0.05 && [net_slew [$pin_term getNet]] <= $slew_limit} {
        set best [$driver getMaster]
        set best_cost $trial_cost
      }
    }
    $driver swapMaster $best
    estimate_parasitics -placement
    lassign [partition_offsets $pin] late early
    puts [format "clock repair: %s trimmed with %s, %.1f ps from its aim, %.1f ps at the worse corner (slow %+.1f, fast %+.1f), %.1f ps after an ideal balance" \
      [get_full_name $pin] [$best getName] [partition_offset $pin] [partition_cost $pin] \
      [expr {-$late}] [expr {-$early}] [partition_balanced_offset $pin]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Report the tree before repair
report_clock_arrivals $::env(REPORTS_DIR)/4_cts_clock.txt

# Repair setup as sign-off's functional mode sees it, with some slack in
# hand. The flow's constraints leave scan_en free, which would time the
# shift paths at the ring clock, while in scan shift the clocks run at 10 ns.
set_case_analysis 0 [get_ports scan_en]
# Bar the delay cells from setup repair, which took HB1xp67 (49 ps at SS)
# as a rebuffer on port paths; hold repair needs them again.
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*]
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners, the shift paths included
# Keep every partition input within 40 ps, then repair hold
source [file join [file dirname [info script]] partition_drive.tcl]
drive_partition_inputs 40.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_partition_clocks repair

# Report the repaired tree and the worst paths
report_clock_arrivals $::env(REPORTS_DIR)/4_cts_clock_repaired.txt
# Setup is reported with scan_en held low, as the functional mode holds it.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_worst_slack -min -digits 1
