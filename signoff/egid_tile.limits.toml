# EGID tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[timing]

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

# the tile's share of the 3% static drop
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline at 62% utilization, fixed at RTL freeze (49.76 x 159.03 um),
# with room for three rows of row quantization
[[goal]]
figure = "die_area_um2"
max = 7960
