# Ring-stop partition, flow constraints

# Times in ps, capacitance in fF

# Define the ring clock
create_clock -name ring_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the register files by 10% in place of 5%, because they have a
# typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# Each budget is the delay outside the partition, counted from the mean clock
# arrival that the partitions share with the top. It is the top's budget plus
# what the top's port buffer and wire cost over the same buffer driving the
# partition pin directly, timed at SS with the 5% derate.
#
#   Ring and feedthrough groups, west and east edges
#     450 top budget + 44 (in) or 50 (out) top port buffer and 5 um
#     of wire                                                            -> 500
#     The channel crossing from R5 or a feedthrough register to the next
#     partition's feedthrough register or R1 then takes at most
#     470 + 2 + 470 of the 970 ps that a cycle leaves.
#   Local group, band-facing edge, both directions
#     400 top budget + 78 top port buffer and its slow edge
#     + 9 for 96 um of M7 from the south row (14 fF)                     -> 500
#     The snoop copy leaves from a register at the edge, well inside the
#     470 ps that this leaves.
#   Completion request out, grant back in the same cycle
#     The partition has 350 ps from its clock to the request pins and
#     350 ps from the grant pin to its registers. The top has the 270 ps
#     between for up to 120 um of wire each way and its two-level grant,
#     and reaches the context SRAM address through the tag mux at about
#     560 ps, against 915 ps after the 55 ps address setup.
#     Request 1000 - 30 - 350                                            -> 620
#     Grant 350 + 270                                                    -> 620
#   Scan shift, every port, 10 ns clocks
#     3000 top budget + 200 top port buffer and wire across the die      -> 3200

# Find the budget at the mean clock arrival
source /opt/signoff/sdc.tcl
set ring [at_mean_arrival ring_clk]

# Time the ring and feedthrough groups
set ring_inputs [get_ports {ring_in_req ring_in_rsp feedthrough_in_req feedthrough_in_rsp}]
set ring_outputs [get_ports {ring_out_req ring_out_rsp feedthrough_out_req feedthrough_out_rsp}]
set_input_delay {*}$ring -max 500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Time the local group
# scan_en and test_mode stay free here, so that the flow also repairs hold on
# the shift paths.
set local_inputs [get_ports {rst_n scan_en test_mode scan_in die_number ring_enable drain_cycles
  inject_valid inject_data completion_done_valid completion_done_entry
  snoop_ready partial_valid partial_data}]
set local_outputs [get_ports {scan_out out_of_reset table_empty draining inject_ready
  snoop_valid snoop_data partial_ready event_injected event_snoop_missed
  event_partial_discarded event_orphan event_parity_error event_error_die event_error_entry
  event_answer_lost event_lost_sequence}]
set_input_delay {*}$ring -max 500 $local_inputs
set_input_delay {*}$ring -min 0 $local_inputs
set_output_delay {*}$ring -max 500 $local_outputs
set_output_delay {*}$ring -min 0 $local_outputs

# Time the completion request and its grant
set completion_request [get_ports {completion_request_valid completion_request_entry completion_request_data}]
set_output_delay {*}$ring -max 620 $completion_request
set_output_delay {*}$ring -min 0 $completion_request
set_input_delay {*}$ring -max 620 [get_ports completion_grant]
set_input_delay {*}$ring -min 0 [get_ports completion_grant]
