# Answer time-out logic of the ECO, synthesis constraints

# Times in ps, capacitance in fF

# Define the ring clock, 200 ps short of its period
# The ECO places the logic in the free sites that the released layout
# leaves, with longer wires and clock leaves of its own, so the logic is built
# with that margin. The joins are fixed cells and take no part.
create_clock -name ring_clk -period 800 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]

# Time the joins as they stand in the top
# Released registers and the partition's outputs arrive early in the cycle.
# The D inputs of the released registers arrive late, so each join puts them
# last. The agent's answer arrives after its 400 ps budget and goes on to its
# port buffer, the wire to the partition and the partition's own budget.
set inputs [delete_from_list [all_inputs] [get_ports ring_clk]]
set_input_delay 150 -clock ring_clk $inputs
set_input_delay 650 -clock ring_clk [get_ports {response_next* discarded_next*}]
set_input_delay 420 -clock ring_clk [get_ports {agent_partial_valid* agent_partial_sequence*}]
set_output_delay 100 -clock ring_clk [all_outputs]
set_output_delay 350 -clock ring_clk [get_ports {partition_partial_valid* partition_partial_sequence*}]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
