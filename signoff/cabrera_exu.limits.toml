# Cabrera-EXU top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, as corrected at RTL freeze from its synthesis (27,424 cells
# against a first estimate of 10,000, most of it the eight-beat operand queue and the spine).
cells = 28000

[limits]
# 2.5% per rail end to end, of which the top takes 1.5% and each partition 1.0%.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ld_ret_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lsu_op_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# One full-warp operation every 2 cycles is 64 int8 MACs per cycle.
[[goal]]
figure = "bench_macs_per_cycle"
min = 64

# Die outline frozen at RTL freeze: 332.21 x 341.28 um.
[[goal]]
figure = "die_area_um2"
max = 113377
