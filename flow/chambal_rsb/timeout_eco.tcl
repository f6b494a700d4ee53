# Answer time-out ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMEOUT_START)/6_final.odb
read_sdc $::env(TIMEOUT_START)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMEOUT_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(TIMEOUT_PREFIX)

# Record the start: every cell's place and the routed nets
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "timeout: start has [dict size $start_insts] cells, [llength $::timeout_cells] to add"

# Place of a pin: its shape on a partition, its cell's center elsewhere
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find a released register by its RTL name and take its inverted output
proc register_qn_net {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 51 "Register $name matches [llength $found] cells."
  }
  set iterm [[lindex $found 0] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 52 "Register $name has no connected QN output."
  }
  return [$iterm getNet]
}

# The QN pin of a released register
proc register_qn_iterm {name} {
  set net [register_qn_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 66 "Register $name drives no net from QN."
}

proc register_d_iterm {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 53 "Register $name matches [llength $found] cells."
  }
  return [[lindex $found 0] findITerm D]
}

proc partition_iterm {ring pin} {
  global block
  set inst [$block findInst u_ring_stop$ring]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  utl::error FLW 54 "u_ring_stop$ring has no pin $pin."
}

# Track the changes for the router from here on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# Join each port of the logic: taps read a released net, splits move a
# released pin onto the logic's output and feed the logic its old net. The
# agent's answer is joined at the partition pin, behind its port buffer and
# the released repeaters, so the new gate drives the pin alone.
set port_net {}
set split_iterms {}
set touched_nets {}

proc tap {port net} {
  global port_net touched_nets
  dict set port_net $port $net
  dict set touched_nets [$net getName] $net
}

# A tap on a partition pin, or on a released register that the logic loads
# heavily, goes through a buffer beside the pin, so that the released net
# only gains one small input
set tap_buffers {}
proc tap_pin {port iterm} {
  global block db prefix port_net touched_nets tap_buffers
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(TIMEOUT_TAP_BUFFER)] "${prefix}tap_[llength $tap_buffers]"]
  set output [odb::dbNet_create $block "${prefix}tap_net_[llength $tap_buffers]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [pin_point $iterm] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
  dict set port_net $port $output
  dict set touched_nets [$net getName] $net
}

# The input pin of the buffer that drives an output port
proc port_driver_input {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 63 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  utl::error FLW 64 "Port $port has no driving buffer."
}

proc split {input output iterm} {
  global port_net split_iterms touched_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 55 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected."
  }
  dict set port_net $input $net
  dict set split_iterms $output $iterm
  dict set touched_nets [$net getName] $net
}

tap ring_reset_qn [register_qn_net u_reset_control.ring_reset_n]
tap request_sync_qn [register_qn_net u_register_handshake_ring.u_request_sync.data_out]
tap acknowledge_qn [register_qn_net u_register_handshake_ring.acknowledge]
tap fabric_ready_qn [register_qn_net u_reset_control.u_fabric_ready_sync.data_out]
tap access_write_qn [register_qn_net u_ahb_slave.access_write]
tap access_write_data_qn [register_qn_net "u_ahb_slave.access_write_data\\\[0\\\]"]
for {set bit 0} {$bit < 10} {incr bit} {
  tap "access_address_qn\[$bit\]" [register_qn_net "u_ahb_slave.access_address\\\[$bit\\\]"]
}
for {set ring 0} {$ring < 4} {incr ring} {
  tap_pin "out_of_reset\[$ring\]" [partition_iterm $ring out_of_reset]
  tap_pin "snoop_valid\[$ring\]" [partition_iterm $ring snoop_valid]
  tap_pin "snoop_ready\[$ring\]" [partition_iterm $ring snoop_ready]
  split "partial_ready\[$ring\]" "agent_partial_ready\[$ring\]" [port_driver_input "partial${ring}_ready"]
  split "agent_partial_valid\[$ring\]" "partition_partial_valid\[$ring\]" [partition_iterm $ring partial_valid]
  for {set bit 0} {$bit < 4} {incr bit} {
    set index [expr {4 * $ring + $bit}]
    tap_pin "snoop_sequence\[$index\]" [partition_iterm $ring "snoop_data\[[expr {84 + $bit}]\]"]
    split "agent_partial_sequence\[$index\]" "partition_partial_sequence\[$index\]" \
      [partition_iterm $ring "partial_data\[[expr {8 + $bit}]\]"]
  }
  split "discarded_next\[$ring\]" "discarded_next_masked\[$ring\]" \
    [register_d_iterm "u_register_file.gen_ring\\\[$ring\\\].u_ring_counters.partial_discarded"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  split "response_next\[$bit\]" "response_next_joined\[$bit\]" \
    [register_d_iterm "u_register_handshake_ring.response_data\\\[$bit\\\]"]
}

# Every port but the clock must be joined
foreach entry $::timeout_ports {
  lassign $entry port direction
  if {$port eq "ring_clk"} {
    continue
  }
  if {![dict exists $port_net $port] && ![dict exists $split_iterms $port]} {
    utl::error FLW 56 "Port $port of the logic is not joined."
  }
}
puts "timeout: [dict size $port_net] taps, [llength $tap_buffers] of them buffered, and [dict size $split_iterms] split pins"


# Create the logic's nets and cells
proc logic_net {name} {
  global block port_net split_iterms new_nets
  if {[dict exists $port_net $name]} {
    return [dict get $port_net $name]
  }
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  set net_name $name
  if {[dict exists $split_iterms $name]} {
    set net_name "${::prefix}net_[regsub -all {[\[\]]} $name _]"
  }
  set net [odb::dbNet_create $block $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 57 "Cannot create net $net_name."
  }
  dict set new_nets $name $net
  return $net
}

set new_nets {}
set new_insts {}
set new_name_list {}
set clock_iterms {}
foreach cell $::timeout_cells {
  lassign $cell name master_name connections
  # Build every new register as a scan flop, as the released top's are
  regsub {^DFFHQNx[0-9]+_} $master_name "$::env(TIMEOUT_SCAN_FLOP)_" master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 58 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 59 "Cannot create cell $name."
  }
  lappend new_insts $inst
  dict set new_name_list $name 1
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$net_name eq "ring_clk"} {
      lappend clock_iterms $iterm
      continue
    }
    $iterm connect [logic_net $net_name]
  }
}

# Move each split pin onto the logic's output
# A port buffer is kept from repair, so its mark is lifted for the move alone.
dict for {port iterm} $split_iterms {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [logic_net $port]
  $inst setDoNotTouch $kept
}
puts "timeout: created [llength $new_insts] cells and [dict size $new_nets] nets"

# Resize the hold buffers ahead of each partial response join
# The released top's repair left HB1xp67 cells as repeaters on some of the
# agent's partial response paths (49 ps at SS ahead of one join). Each one
# between the port buffer and a join becomes a plain buffer of the same
# threshold voltage in place, one site wider, and its two nets are routed
# again.
set resized {}
set resized_corner {}
proc free_on_right {inst width} {
  global block
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [expr {$x1 + $width}]
  set y1 [$box yMin]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] == $y1 && [$other_box xMin] < $x2 && [$other_box xMax] > $x1} {
      return 0
    }
  }
  return 1
}
dict for {port iterm} $split_iterms {
  if {![string match partition_partial_* $port]} {
    continue
  }
  set net [dict get $port_net [string map {partition_ agent_} $port]]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^HB[0-9]+xp[0-9]+(_ASAP7_75t_.*)$} $master_name -> flavor]} {
      set master [$db findMaster $::env(TIMEOUT_JOIN_REPEATER)$flavor]
      if {$master eq "NULL"} {
        utl::error FLW 71 "No master $::env(TIMEOUT_JOIN_REPEATER)$flavor."
      }
      if {![free_on_right $driver [$master getWidth]]} {
        utl::error FLW 72 "No free site to widen [$driver getName] in place."
      }
      # Keep the cell's lower left corner where it was, whatever its orientation
      set corner [list [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $master
      $driver setDoNotTouch $kept
      lassign [$driver getLocation] x y
      $driver setLocation [expr {$x + [lindex $corner 0] - [[$driver getBBox] xMin]}] \
        [expr {$y + [lindex $corner 1] - [[$driver getBBox] yMin]}]
      dict set resized_corner [$driver getName] $corner
      foreach pin [$driver getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          dict set touched_nets [[$pin getNet] getName] [$pin getNet]
        }
      }
      dict set resized [$driver getName] $master_name
      puts "timeout: [$driver getName] $master_name resized to [$master getName] ahead of the join of $port"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Keep the agent's answer nets light: the join gate takes the net itself, and
# every other new load (the comparison with the number being freed) goes
# through a small buffer, fed from ahead of the released buffer that drives
# the net where there is one
foreach {port iterm} $split_iterms {
  if {![string match partition_partial_* $port]} {
    continue
  }
  set join_net [logic_net $port]
  set join NULL
  foreach pin [$join_net getITerms] {
    if {[$pin isOutputSignal]} {
      set join [$pin getInst]
    }
  }
  # The join's own output feeds the copy of the owed bits too: that load
  # goes through a small buffer as well, so the join drives the pin alone
  set mirror_loads {}
  foreach pin [$join_net getITerms] {
    if {$pin ne $iterm && ![$pin isOutputSignal]} {
      lappend mirror_loads $pin
    }
  }
  if {[llength $mirror_loads] > 0} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TIMEOUT_TAP_BUFFER)] "${prefix}tap_[llength $tap_buffers]"]
    set output [odb::dbNet_create $block "${prefix}tap_net_[llength $tap_buffers]"]
    [$buffer findITerm A] connect $join_net
    [$buffer findITerm Y] connect $output
    foreach pin $mirror_loads {
      $pin disconnect
      $pin connect $output
    }
    lassign [pin_point $iterm] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
  }

  set agent_net [dict get $port_net [string map {partition_ agent_} $port]]
  set others {}
  foreach pin [$agent_net getITerms] {
    set inst [$pin getInst]
    if {$inst ne $join && [dict exists $new_name_list [$inst getName]]} {
      lappend others $pin
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  # Take the comparison from ahead of a released buffer that drives the net
  set source_net $agent_net
  set source_point [pin_point $iterm]
  foreach pin [$agent_net getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      set source_net [[[$pin getInst] findITerm A] getNet]
      set source_point [pin_point $pin]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(TIMEOUT_TAP_BUFFER)] "${prefix}tap_[llength $tap_buffers]"]
  set output [odb::dbNet_create $block "${prefix}tap_net_[llength $tap_buffers]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $output
  dict set touched_nets [$source_net getName] $source_net
  foreach pin $others {
    $pin disconnect
    $pin connect $output
  }
  lassign $source_point x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend tap_buffers $buffer
}

# Place each new cell where its pins pull it
# Start every cell at the mean of the released pins on its nets, then let the
# new cells pull on each other. Nets with many pins (reset, address) are left
# out, since they would draw every cell to one point.

set new_names {}
foreach inst [concat $new_insts $tap_buffers] {
  dict set new_names [$inst getName] 1
}
set anchors {}
set links {}
foreach inst $new_insts {
  set fixed {}
  set mates {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 12} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend mates $other_inst
      } else {
        lappend fixed [pin_point $other]
      }
    }
  }
  dict set anchors $inst $fixed
  dict set links $inst $mates
}

set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set fixed_position {}
foreach buffer $tap_buffers {
  dict set fixed_position $buffer [pin_point [$buffer findITerm A]]
}
set position $fixed_position
foreach inst $new_insts {
  set points [dict get $anchors $inst]
  if {[llength $points] == 0} {
    dict set position $inst $center
    continue
  }
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 30} {incr round} {
  set next $fixed_position
  foreach inst $new_insts {
    set points [concat [dict get $anchors $inst] [lmap mate [dict get $links $inst] {dict get $position $mate}]]
    if {[llength $points] == 0} {
      dict set next $inst [dict get $position $inst]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set position $next
}

# Legalize the new cells alone
# Every released cell is locked, so the placer can only fill free sites.
proc lock_start {status} {
  global block start_status
  dict for {name old_status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
proc restore_start {} {
  global block start_status
  dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

set new_insts [concat $new_insts $tap_buffers]
foreach inst [lrange $new_insts 0 end-[llength $tap_buffers]] {
  lassign [dict get $position $inst] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
# Pad the cells as the flow's placement does, so that every pin keeps access
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Spread the new cells over the free sites around those starting points,
# then put the tap buffers back beside the pins that they serve
set tap_locations {}
foreach buffer $tap_buffers {
  dict set tap_locations $buffer [$buffer getLocation]
}
lock_start LOCKED
global_placement -incremental -skip_io
dict for {buffer location} $tap_locations {
  $buffer setLocation {*}$location
}

# Put each join beside the released cell whose pin it drives, so that the
# released paths through it gain a gate and no wire
foreach {port iterm} $split_iterms {
  set driver NULL
  foreach pin [[logic_net $port] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 68 "The logic's output $port has no driver."
  }
  lassign [pin_point $iterm] x y
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
}
detailed_placement -max_displacement {200 40}
restore_start

# Clock the new registers from a branch of their own
# The branch leaves the released tree at one net near its root, through one
# small buffer beside that net's driver, so that no released net below it
# gains a pin or a wire. A chain of buffers sets its delay ahead of a trunk buffer,
# cluster buffers and leaf buffers, and the chain is sized until the new
# registers' mean late arrival meets the released registers' mean. On
# released leaf nets, as in the first layouts of this ECO, new leaves slowed
# every released register below them by 2 to 19 ps.
# Follow a clock net up through buffers and inverters to its port. A net
# behind a clock gate is gated, and no new register may hang there.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return gated
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

set tap_net [$block findNet $::env(TIMEOUT_CLOCK_TAP_NET)]
if {$tap_net eq "NULL" || [clock_root $tap_net] ne $::env(TIMEOUT_CLOCK_PORT)} {
  utl::error FLW 60 "$::env(TIMEOUT_CLOCK_TAP_NET) is not an ungated net of the $::env(TIMEOUT_CLOCK_PORT) tree."
}
set tap_driver NULL
foreach iterm [$tap_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap_driver $iterm
  }
}
lassign [pin_point $tap_driver] tap_x tap_y
set clock_rule [$block findNonDefaultRule $::env(TIMEOUT_CLOCK_RULE)]
if {$clock_rule eq "NULL"} {
  utl::error FLW 65 "No non-default rule $::env(TIMEOUT_CLOCK_RULE) for the branch."
}

set clock_buffers {}
proc clock_cell {master_name name x y} {
  global block db new_names new_insts clock_buffers
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "${::prefix}$name"]
  if {$inst eq "NULL"} {
    utl::error FLW 69 "Cannot create clock cell $name of $master_name."
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  dict set new_names [$inst getName] 1
  lappend new_insts $inst
  lappend clock_buffers $inst
  return $inst
}
proc clock_net {name {rule NULL}} {
  global block
  set net [odb::dbNet_create $block "${::prefix}$name"]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  return $net
}
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Split pins by place, halving the longer side each time
proc split_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [pin_point $a] $axis] - [lindex [pin_point $b] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

# Tap buffer beside the tapped net's driver, where the pin adds no delay to
# the released loads at the far end, and the tapped net keeps its wires. The
# trunk buffer stands among the clusters, away from the released root
# buffers, whose nets gained up to 0.6 fF from the branch's wires when it
# stood beside them, and a rerouted root net came out 1.5 ps slower.
set tap_buffer [clock_cell $::env(TIMEOUT_CLOCK_TAP_CELL) clock_tap $tap_x $tap_y]
[$tap_buffer findITerm A] connect $tap_net
set chain_input [clock_net clock_tap_net $clock_rule]
[$tap_buffer findITerm Y] connect $chain_input
set trunk_buffer [clock_cell $::env(TIMEOUT_CLOCK_TRUNK_CELL) clock_trunk $tap_x $tap_y]
set trunk_net [clock_net clock_trunk_net $clock_rule]
[$trunk_buffer findITerm Y] connect $trunk_net

# Leaf buffers at the middle of their registers
set leaf_inputs {}
set group 0
foreach members [split_groups $clock_iterms $::env(TIMEOUT_LEAF_SIZE)] {
  lassign [centroid [lmap iterm $members {pin_point $iterm}]] x y
  set leaf [clock_cell $::env(TIMEOUT_LEAF_BUFFER) clkbuf_$group $x $y]
  set net [clock_net clknet_$group]
  [$leaf findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  lappend leaf_inputs [$leaf findITerm A]
  puts [format "timeout: %d registers on %s at (%.1f, %.1f) um" [llength $members] [$leaf getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr group
}

# Cluster buffers at the middle of their leaves, on the trunk
set cluster 0
set cluster_points {}
foreach members [split_groups $leaf_inputs $::env(TIMEOUT_CLUSTER_SIZE)] {
  lassign [centroid [lmap iterm $members {pin_point $iterm}]] x y
  set buffer [clock_cell $::env(TIMEOUT_CLUSTER_CELL) clock_cluster_$cluster $x $y]
  set net [clock_net clock_cluster_net_$cluster $clock_rule]
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  lappend cluster_points [list $x $y]
  incr cluster
}
lassign [centroid $cluster_points] x y
$trunk_buffer setLocation [expr {round($x)}] [expr {round($y)}]
puts "timeout: branch from $::env(TIMEOUT_CLOCK_TAP_NET) with $group leaves on $cluster cluster buffers"

# Mean late arrival of the released and of the new registers
proc clock_means {} {
  global new_names
  estimate_parasitics -placement
  # The database keeps the escapes of bracketed names and the timer drops them
  set plain {}
  foreach name [dict keys $new_names] {
    dict set plain [string map {\\ {}} $name] 1
  }
  set released {}
  set added {}
  foreach pin [get_pins -of_objects [all_registers -clock $::env(TIMEOUT_CLOCK_PORT)] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    if {[dict exists $plain [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend added $arrival
    } else {
      lappend released $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$released] / [llength $released]}] \
               [expr {[tcl::mathop::+ {*}$added] / [llength $added]}] [llength $added]]
}

# Rebuild the delay chain from tap to trunk, one cell a stage
set chain_cells {}
proc build_chain {masters} {
  global chain_cells chain_input trunk_buffer tap_x tap_y new_names new_insts clock_buffers clock_rule
  foreach inst $chain_cells {
    set output [[$inst findITerm Y] getNet]
    dict unset new_names [$inst getName]
    set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
    set clock_buffers [lsearch -all -inline -not -exact $clock_buffers $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set chain_cells {}
  set net $chain_input
  set stage 0
  foreach master $masters {
    set inst [clock_cell $master clock_delay_$stage $tap_x $tap_y]
    [$inst findITerm A] connect $net
    set net [clock_net clock_delay_net_$stage $clock_rule]
    [$inst findITerm Y] connect $net
    lappend chain_cells $inst
    incr stage
  }
  [$trunk_buffer findITerm A] disconnect
  [$trunk_buffer findITerm A] connect $net
  lock_start LOCKED
  detailed_placement -max_displacement {200 40}
  restore_start
}

# Add stages until the branch reaches the released mean less the offset,
# then try each trim cell as the last stage and keep the closest
set_propagated_clock [all_clocks]
set stages {}
build_chain $stages
lassign [clock_means] target mean registers
set target [expr {$target - $::env(TIMEOUT_CLOCK_OFFSET)}]
puts [format "timeout: released mean %.1f ps, branch alone %.1f ps over %d registers" $target $mean $registers]
if {$registers != [llength $clock_iterms]} {
  utl::error FLW 73 "Only $registers of the [llength $clock_iterms] new registers have a clock arrival."
}
while {$mean < $target && [llength $stages] < $::env(TIMEOUT_CLOCK_CHAIN_MAX)} {
  lappend stages $::env(TIMEOUT_CLOCK_CHAIN_CELL)
  build_chain $stages
  lassign [clock_means] released mean registers
  puts [format "timeout: %d chain stages, branch %.1f ps" [llength $stages] $mean]
}
if {$mean < $target} {
  utl::error FLW 70 "The branch stays below the released mean with $::env(TIMEOUT_CLOCK_CHAIN_MAX) stages."
}
set best [list [expr {abs($mean - $target)}] $stages]
set trials [list [lrange $stages 0 end-1]]
foreach master $::env(TIMEOUT_CLOCK_TRIM_CELLS) {
  lappend trials [lreplace $stages end end $master]
}
foreach trial $trials {
  build_chain $trial
  lassign [clock_means] released mean registers
  puts [format "timeout: chain (%s), branch %.1f ps" [join $trial " "] $mean]
  if {abs($mean - $target) < [lindex $best 0]} {
    set best [list [expr {abs($mean - $target)}] $trial]
  }
}
set stages [lindex $best 1]
build_chain $stages
lassign [clock_means] released mean registers
puts [format "timeout: branch of %d chain stages (%s), new registers' mean %.1f ps against the released %.1f ps less %.1f ps" \
  [llength $stages] [join $stages " "] $mean $released $::env(TIMEOUT_CLOCK_OFFSET)]

# Check that no released cell moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_names $name] || ![dict exists $start_insts $name]} {
    continue
  }
  lassign [dict get $start_insts $name] location orient master
  if {[dict exists $resized $name]} {
    set master [[$inst getMaster] getName]
    if {[list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] eq [dict get $resized_corner $name]} {
      set location [$inst getLocation]
    }
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "timeout: released cell $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 61 "$moved released cells moved or changed."
}
puts "timeout: placed [llength $new_insts] new cells, no released cell moved"

# Put the new registers on the top's ring-clock chains
# The registers are shared out between the chains in order of x, and each
# share runs from the chain's released last flop to its nearest unvisited
# neighbour in turn. The chain's scan_out buffer then takes the last new
# flop. The scan enable reaches them through a buffer of their own on the
# net that the scan_en port buffer drives, and repair builds its tree.
set scan_en_net [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y]
set scan_en_net [$scan_en_net getNet]
set scan_buffer [odb::dbInst_create $block [$db findMaster $::env(TIMEOUT_TAP_BUFFER)] "${prefix}scan_en_tap"]
set scan_enable [odb::dbNet_create $block "${prefix}scan_en"]
[$scan_buffer findITerm A] connect $scan_en_net
[$scan_buffer findITerm Y] connect $scan_enable
dict set touched_nets [$scan_en_net getName] $scan_en_net
set flops {}
foreach inst $new_insts {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
    [$inst findITerm SE] connect $scan_enable
    lappend flops $inst
  }
}
set flops [lsort -integer -command {apply {{a b} {
  expr {[lindex [pin_point [$a findITerm QN]] 0] - [lindex [pin_point [$b findITerm QN]] 0]}
}}} $flops]
set chains $::env(TIMEOUT_SCAN_CHAINS)
set per_chain [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
set scan_rows {}
set report_in [open $::env(TIMEOUT_SCAN_REPORT)]
gets $report_in header
while {[gets $report_in line] >= 0} {
  lappend scan_rows $line
}
close $report_in
set share 0
foreach bit $chains {
  set members [lrange $flops [expr {$share * $per_chain}] [expr {($share + 1) * $per_chain - 1}]]
  incr share
  set port_buffer_input [[lindex [[[$block findBTerm "scan_out\[$bit\]"] getNet] getITerms] 0] getInst]
  set port_buffer_input [$port_buffer_input findITerm A]
  set net [$port_buffer_input getNet]
  set position [llength [lsearch -all -regexp $scan_rows "^$bit\t"]]
  set here [pin_point $port_buffer_input]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set here [pin_point $pin]
    }
  }
  dict set touched_nets [$net getName] $net
  while {[llength $members] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [pin_point [[lindex $members $index] findITerm SI]] fx fy
      lassign $here hx hy
      set distance [expr {abs($fx - $hx) + abs($fy - $hy)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $members $best]
    set members [lreplace $members $best $best]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set here [pin_point [$flop findITerm QN]]
    lappend scan_rows "$bit\t$position\t[$flop getName]\t$::env(TIMEOUT_CLOCK_PORT)"
    incr position
  }
  set kept [[$port_buffer_input getInst] isDoNotTouch]
  [$port_buffer_input getInst] setDoNotTouch 0
  $port_buffer_input disconnect
  $port_buffer_input connect $net
  [$port_buffer_input getInst] setDoNotTouch $kept
  puts "timeout: scan chain $bit now [expr {$position}] flops long"
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report $header
foreach row $scan_rows {
  puts $report $row
}
close $report
lappend new_insts $scan_buffer
dict set new_names [$scan_buffer getName] 1

# The ring reset reaches the new registers' synchronous resets, 21 inputs in
# all, from a released x1 register. Once the new cells stand, those inputs
# move to a buffer of their own beside the register, whose net repair may
# buffer further, since the released net is held. Left on the released net
# they gave it 334 ps of slew at SS, over the 320 ps limit. The buffer comes
# after placement, so that the new cells stand where they stood without it.
set reset_iterm [register_qn_iterm u_reset_control.ring_reset_n]
set reset_net [$reset_iterm getNet]
set reset_buffer [odb::dbInst_create $block [$db findMaster $::env(TIMEOUT_TAP_BUFFER)] "${prefix}ring_reset_tap"]
set reset_output [odb::dbNet_create $block "${prefix}ring_reset"]
set moved_loads 0
foreach iterm [$reset_net getITerms] {
  if {![$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $reset_output
    incr moved_loads
  }
}
if {$moved_loads == 0} {
  utl::error FLW 67 "No new cell reads the ring reset."
}
[$reset_buffer findITerm A] connect $reset_net
[$reset_buffer findITerm Y] connect $reset_output
lassign [pin_point $reset_iterm] x y
$reset_buffer setLocation [expr {round($x)}] [expr {round($y)}]
$reset_buffer setPlacementStatus PLACED
lappend new_insts $reset_buffer
dict set new_names [$reset_buffer getName] 1
dict set touched_nets [$reset_net getName] $reset_net
puts "timeout: $moved_loads ring-reset inputs behind [$reset_buffer getName]"

# Supply the new cells
global_connect

# Repair the new nets only
# The released cells and nets are kept as they are, so repair can only add
# buffers on the logic's own nets and size its own cells.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  }
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
}
set new_net_names {}
dict for {name net} $new_nets {
  dict set new_net_names [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]] && ![string match "${prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the joins as chosen, so that repair does not weaken them, and the tap
# buffers where they stand. Hold repair once made a tap on a join's output a
# hold buffer 42 um away, which loaded the join with 6 fF; it buffers the
# taps' own outputs instead.
foreach {port iterm} $split_iterms {
  foreach pin [[logic_net $port] getITerms] {
    if {[$pin isOutputSignal]} {
      [$pin getInst] setDoNotTouch 1
    }
  }
}
foreach buffer $tap_buffers {
  $buffer setDoNotTouch 1
}
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $::env(TIMEOUT_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
# Hold is mended on the new side, never on a join into a released register,
# whose old path would carry the delay too.
set join_nets {}
dict for {port iterm} $split_iterms {
  set net [$iterm getNet]
  $net setDoNotTouch 1
  lappend join_nets $net
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach net $join_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
lock_start LOCKED
detailed_placement -max_displacement {200 40}
restore_start

# Count what the ECO added
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    incr added
  }
}
puts "timeout: $added cells added in all, fill left out"

# Route the new nets and the released nets that gained or lost a pin
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Keep the monitor corridor and the keep-out open on M6, as the released top has them
set corridor_layer [$tech findLayer $::env(CORRIDOR_LAYER)]
set blockages {}
foreach area [list $::env(KEEPOUT_AREA) $::env(CORRIDOR_AREA)] {
  lassign [lmap value $area {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set track [expr {round($::env(CORRIDOR_TRACK) * $dbu)}]
  lappend blockages [odb::dbObstruction_create $block $corridor_layer \
    [expr {$x1 - $track}] [expr {$y1 - $track}] [expr {$x2 + $track}] [expr {$y2 + $track}]]
}

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_2_timeout_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 62 "The time-out ECO left nets unrouted."
}
foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}

# Fill the free sites again
source $::env(SCRIPTS_DIR)/fillcell.tcl
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
