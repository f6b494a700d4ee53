# Ring-stop partition, functional mode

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

# Hold the shift enable low, because scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, because it is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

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
