# Ring-stop partition, placed once per ring
kind = "block"
kit = "asap7"

# Planned size of a partition; the size check admits 1.5 times this at synthesis
cells = 22000

# Static drop inside the partition; the top takes 2.0% of the 3% per rail
[limits]
ir_drop_pct = 1.0

# Partitions use M1 to M6, grid included
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.2

# Ring clock, functional
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock pin driven by the tester in scan shift
[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 120.744 x 58.32 um, cells and macros
# filling 52% of the core with scan flops in
[[goal]]
figure = "die_area_um2"
max = 7050
