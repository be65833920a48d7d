# Lane slice: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size is 21,000 cells; this is a ceiling.
cells = 42000

[limits]
# The partition's share of the 2.5% end-to-end drop.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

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

# Outline frozen at RTL freeze: 72.14 x 179.28 um, tall, at 51% utilization.
[[goal]]
figure = "die_area_um2"
max = 12934
