# Partition pin plan, band-facing edge
# (Chambal-RSB specification, section Partition pin plan)

# Layer and grid
# Pins stand on every fourth M5 track, counted from the first track of the
# partition, and a position is free when a pin's wire there clears every M5
# strap by the clearance. The edge is the partition's south edge in R0.
set ::pin_plan_layer M5
set ::pin_plan_origin 0.012
set ::pin_plan_pitch 0.192
set ::pin_plan_depth 0.084
set ::pin_plan_clearance 0.072

# No pin stands within this distance of the front of a macro on the edge,
# or within the corner distance of a corner
set ::pin_plan_macro_clearance 1.0
set ::pin_plan_corner 4.0

# Groups from west to east
# A group's pins fill the free positions from its first position eastwards,
# in the order listed, and its last pin stands at its last position. A bus
# runs from bit 0 at its west end, as the top's north groups do; the south
# row is mirrored about the x axis, which keeps that order.
set ::pin_plan_groups {
  control      south   4.044   7.692 {die_number[0:1] ring_enable drain_cycles[0:11] out_of_reset table_empty draining}
  scan_chain0  south  12.684  12.876 {scan_in[0] scan_out[0]}
  completion   south  37.452  45.516 {completion_request_valid completion_request_entry[0:6] completion_request_data[0:21] completion_grant completion_done_valid completion_done_entry[0:6]}
  events       south  45.900  49.356 {event_injected event_snoop_missed event_partial_discarded event_orphan event_parity_error event_error_die[0:1] event_error_entry[0:6] event_answer_lost event_lost_sequence[0:3]}
  reset        south  49.740  50.508 {rst_n scan_en test_mode}
  scan_chain1  south  50.892  51.084 {scan_in[1] scan_out[1]}
  clk          south  68.172  68.172 {clk}
  snoop        south  68.748  86.988 {snoop_data[0:87] snoop_valid snoop_ready}
  partial      south  87.372  90.252 {partial_valid partial_ready partial_data[0:11]}
  scan_chain2  south  90.636  90.828 {scan_in[2] scan_out[2]}
  inject       south  91.212 111.180 {inject_valid inject_ready inject_data[0:91]}
  scan_chain3  south 111.564 111.756 {scan_in[3] scan_out[3]}
}

# Clock pins
# The positions beside each clock pin stay free of other pins.
set ::pin_plan_clocks {clk}

# Ports that stand on other edges and are left out of the plan
set ::pin_plan_other_edges {^(ring|feedthrough)_(in|out)_}

# List a group's ports, with each bus written out bit by bit
proc pin_plan_ports {entries} {
  set ports {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $entry
    }
  }
  return $ports
}
