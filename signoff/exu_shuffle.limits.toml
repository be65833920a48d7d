# Shuffle unit: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size is 22,000 cells; this is a ceiling.
cells = 44000

[limits]
# The partition's share of the 2.5% end-to-end drop.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline frozen at RTL freeze: 78.19 x 77.76 um, square, at 50% utilization.
[[goal]]
figure = "die_area_um2"
max = 6081
