# Chambal-RSB top level with four ring-stop partitions
kind = "block"
kit = "asap7"

# Planned size of the top's own logic at synthesis, corrected after the
# first synthesis gave 4,235 cells (9,052 as placed) against the first
# estimate of 12,000; the size check admits 1.5 times this
cells = 6000

# Static drop at the top; each partition takes 1.0% of the 3% per rail
[limits]
ir_drop_pct = 2.0

# Top signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis (context table)
[power]
macro_mw.fakeregfile_64x64 = 2.0

# Crossings and asynchronous inputs: at most one ring period
[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Both clock pins driven by the tester in scan shift
[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Ring ports, west and east edges
[[timing.port]]
name = ["ring0_*", "ring1_*", "ring2_*", "ring3_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Local interfaces, north edge
[[timing.port]]
name = ["req_*", "snoop*", "partial*", "completion_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# AHB-Lite, south edge, on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Latency bounds, uncontended, from the bench
[[goal]]
figure = "bench_max_hop_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_completion_latency_cycles"
max = 8

# Throughput in the saturated workload: one snoop and one response a cycle on each ring
[[goal]]
figure = "bench_snoops_per_ring_cycle"
min = 1.0

[[goal]]
figure = "bench_responses_per_ring_cycle"
min = 1.0

# Outline fixed at RTL freeze: 256.088 x 160.84 um, from four partitions,
# the 36 um band, a 6 um channel and 4 um port strips
[[goal]]
figure = "die_area_um2"
max = 41200
