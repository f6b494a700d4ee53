# Generated file, do not edit. Written by scripts/handoff_sdc.tcl from the committed
# constraints/chambal_rsb_func.sdc, resolved against the routed chambal_rsb layout of this folder.

# Times in ps, capacitance in fF

# Define the ring clock
create_clock -name ring_clk -period 1000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Find the budget at the mean clock arrival
set ring [list -clock ring_clk]

# Time the ring ports
set_input_delay {*}$ring -max 400 [get_ports ring_in]
set_input_delay {*}$ring -min 0 [get_ports ring_in]
set_output_delay {*}$ring -max 400 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# Propagate the clocks through the routed tree
set_propagated_clock [all_clocks]
