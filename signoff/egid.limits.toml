# EGID copy (top level): limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

# crossings between pclk and clk_core
[timing]
max_delay_ns = 0.943

# core clock, functional
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

# core clock, scan shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# neighbor halo, half the cycle on each side of the abutment
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# crystal feed
[[timing.port]]
name = ["xtal_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"

# track stream
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

# candidates
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 10.0

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every other port: clocks, resets, scan ports in func
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the copy's share of the 3% static drop
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput: mean cycles between crossings at the candidate port
[[goal]]
figure = "bench_crossing_interval_cycles"
max = 26

# first row at the south port to first candidate word, worst over all runs
[[goal]]
figure = "bench_max_latency_cycles"
max = 74

# copy outline from the frozen tile at 62% (645.12 x 167.88 um), with room
# for four rows of the tile or the strips
[[goal]]
figure = "die_area_um2"
max = 109000
