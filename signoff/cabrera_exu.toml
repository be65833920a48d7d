# Top level: implementation settings for sign-off
include = "signoff/cabrera_exu.limits.toml"
design = "design.json"
patience = 3

# axi_clk is clk divided by two outside the block, with rising edges aligned at the ports
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/cabrera_exu/1_synth.v"
def = "build/cabrera_exu/6_final.def"
gds = "build/cabrera_exu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabrera_exu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabrera_exu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/cells/fakeregfile_128x64.sv"]

[[macro]]
name = "exu_slice"
lef = "build/exu_slice/exu_slice.lef"
gds = "build/exu_slice/6_final.gds"
lib = { slow = "build/exu_slice/exu_slice_slow.lib", fast = "build/exu_slice/exu_slice_fast.lib", typical = "build/exu_slice/exu_slice_typical.lib" }

[[macro]]
name = "exu_shuffle"
lef = "build/exu_shuffle/exu_shuffle.lef"
gds = "build/exu_shuffle/6_final.gds"
lib = { slow = "build/exu_shuffle/exu_shuffle_slow.lib", fast = "build/exu_shuffle/exu_shuffle_fast.lib", typical = "build/exu_shuffle/exu_shuffle_typical.lib" }

# Scan flops and chains are inserted in layout; the RTL declares the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Port budgets beyond the specification's. In func the tester samples no scan output, so the
# outside keeps only 100 ps of a scan output's cycle, which leaves the chain ends' long wires to
# the west pins the rest. In shift scan data gets 3 ns of the 10 ns cycle on each side, and the
# other ports keep their func budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In shift the functional ports keep their func budgets against the 10 ns clocks.
[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ld_ret_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lsu_op_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and scan enable: the same drivers as the data ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Static IR drop is fed at bump-like points. VDD and VSS bumps stand in a staggered array, 56 of each,
# each rail's 43.2 um apart on every second M9 strap of its net, and each bump's pad meets 12 um of
# its strap, which three points along the strap stand for. Fed over every top strap, the grid would
# show far less drop than a package gives it.
[power]
sources.VDD = [
  ["M9", 7.36, 30.72], ["M9", 7.36, 36.72], ["M9", 7.36, 42.72], ["M9", 50.56, 30.72], ["M9", 50.56, 36.72], ["M9", 50.56, 42.72], ["M9", 93.76, 30.72], ["M9", 93.76, 36.72], ["M9", 93.76, 42.72], ["M9", 136.96, 30.72], ["M9", 136.96, 36.72], ["M9", 136.96, 42.72], ["M9", 180.16, 30.72], ["M9", 180.16, 36.72], ["M9", 180.16, 42.72], ["M9", 223.36, 30.72], ["M9", 223.36, 36.72], ["M9", 223.36, 42.72], ["M9", 266.56, 30.72], ["M9", 266.56, 36.72], ["M9", 266.56, 42.72], ["M9", 309.76, 30.72], ["M9", 309.76, 36.72], ["M9", 309.76, 42.72],
  ["M9", 7.36, 73.92], ["M9", 7.36, 79.92], ["M9", 7.36, 85.92], ["M9", 50.56, 73.92], ["M9", 50.56, 79.92], ["M9", 50.56, 85.92], ["M9", 93.76, 73.92], ["M9", 93.76, 79.92], ["M9", 93.76, 85.92], ["M9", 136.96, 73.92], ["M9", 136.96, 79.92], ["M9", 136.96, 85.92], ["M9", 180.16, 73.92], ["M9", 180.16, 79.92], ["M9", 180.16, 85.92], ["M9", 223.36, 73.92], ["M9", 223.36, 79.92], ["M9", 223.36, 85.92], ["M9", 266.56, 73.92], ["M9", 266.56, 79.92], ["M9", 266.56, 85.92], ["M9", 309.76, 73.92], ["M9", 309.76, 79.92], ["M9", 309.76, 85.92],
  ["M9", 7.36, 117.12], ["M9", 7.36, 123.12], ["M9", 7.36, 129.12], ["M9", 50.56, 117.12], ["M9", 50.56, 123.12], ["M9", 50.56, 129.12], ["M9", 93.76, 117.12], ["M9", 93.76, 123.12], ["M9", 93.76, 129.12], ["M9", 136.96, 117.12], ["M9", 136.96, 123.12], ["M9", 136.96, 129.12], ["M9", 180.16, 117.12], ["M9", 180.16, 123.12], ["M9", 180.16, 129.12], ["M9", 223.36, 117.12], ["M9", 223.36, 123.12], ["M9", 223.36, 129.12], ["M9", 266.56, 117.12], ["M9", 266.56, 123.12], ["M9", 266.56, 129.12], ["M9", 309.76, 117.12], ["M9", 309.76, 123.12], ["M9", 309.76, 129.12],
  ["M9", 7.36, 160.32], ["M9", 7.36, 166.32], ["M9", 7.36, 172.32], ["M9", 50.56, 160.32], ["M9", 50.56, 166.32], ["M9", 50.56, 172.32], ["M9", 93.76, 160.32], ["M9", 93.76, 166.32], ["M9", 93.76, 172.32], ["M9", 136.96, 160.32], ["M9", 136.96, 166.32], ["M9", 136.96, 172.32], ["M9", 180.16, 160.32], ["M9", 180.16, 166.32], ["M9", 180.16, 172.32], ["M9", 223.36, 160.32], ["M9", 223.36, 166.32], ["M9", 223.36, 172.32], ["M9", 266.56, 160.32], ["M9", 266.56, 166.32], ["M9", 266.56, 172.32], ["M9", 309.76, 160.32], ["M9", 309.76, 166.32], ["M9", 309.76, 172.32],
  ["M9", 7.36, 203.52], ["M9", 7.36, 209.52], ["M9", 7.36, 215.52], ["M9", 50.56, 203.52], ["M9", 50.56, 209.52], ["M9", 50.56, 215.52], ["M9", 93.76, 203.52], ["M9", 93.76, 209.52], ["M9", 93.76, 215.52], ["M9", 136.96, 203.52], ["M9", 136.96, 209.52], ["M9", 136.96, 215.52], ["M9", 180.16, 203.52], ["M9", 180.16, 209.52], ["M9", 180.16, 215.52], ["M9", 223.36, 203.52], ["M9", 223.36, 209.52], ["M9", 223.36, 215.52], ["M9", 266.56, 203.52], ["M9", 266.56, 209.52], ["M9", 266.56, 215.52], ["M9", 309.76, 203.52], ["M9", 309.76, 209.52], ["M9", 309.76, 215.52],
  ["M9", 7.36, 246.72], ["M9", 7.36, 252.72], ["M9", 7.36, 258.72], ["M9", 50.56, 246.72], ["M9", 50.56, 252.72], ["M9", 50.56, 258.72], ["M9", 93.76, 246.72], ["M9", 93.76, 252.72], ["M9", 93.76, 258.72], ["M9", 136.96, 246.72], ["M9", 136.96, 252.72], ["M9", 136.96, 258.72], ["M9", 180.16, 246.72], ["M9", 180.16, 252.72], ["M9", 180.16, 258.72], ["M9", 223.36, 246.72], ["M9", 223.36, 252.72], ["M9", 223.36, 258.72], ["M9", 266.56, 246.72], ["M9", 266.56, 252.72], ["M9", 266.56, 258.72], ["M9", 309.76, 246.72], ["M9", 309.76, 252.72], ["M9", 309.76, 258.72],
  ["M9", 7.36, 289.92], ["M9", 7.36, 295.92], ["M9", 7.36, 301.92], ["M9", 50.56, 289.92], ["M9", 50.56, 295.92], ["M9", 50.56, 301.92], ["M9", 93.76, 289.92], ["M9", 93.76, 295.92], ["M9", 93.76, 301.92], ["M9", 136.96, 289.92], ["M9", 136.96, 295.92], ["M9", 136.96, 301.92], ["M9", 180.16, 289.92], ["M9", 180.16, 295.92], ["M9", 180.16, 301.92], ["M9", 223.36, 289.92], ["M9", 223.36, 295.92], ["M9", 223.36, 301.92], ["M9", 266.56, 289.92], ["M9", 266.56, 295.92], ["M9", 266.56, 301.92], ["M9", 309.76, 289.92], ["M9", 309.76, 295.92], ["M9", 309.76, 301.92],
]
sources.VSS = [
  ["M9", 25.76, 9.12], ["M9", 25.76, 15.12], ["M9", 25.76, 21.12], ["M9", 68.96, 9.12], ["M9", 68.96, 15.12], ["M9", 68.96, 21.12], ["M9", 112.16, 9.12], ["M9", 112.16, 15.12], ["M9", 112.16, 21.12], ["M9", 155.36, 9.12], ["M9", 155.36, 15.12], ["M9", 155.36, 21.12], ["M9", 198.56, 9.12], ["M9", 198.56, 15.12], ["M9", 198.56, 21.12], ["M9", 241.76, 9.12], ["M9", 241.76, 15.12], ["M9", 241.76, 21.12], ["M9", 284.96, 9.12], ["M9", 284.96, 15.12], ["M9", 284.96, 21.12],
  ["M9", 25.76, 52.32], ["M9", 25.76, 58.32], ["M9", 25.76, 64.32], ["M9", 68.96, 52.32], ["M9", 68.96, 58.32], ["M9", 68.96, 64.32], ["M9", 112.16, 52.32], ["M9", 112.16, 58.32], ["M9", 112.16, 64.32], ["M9", 155.36, 52.32], ["M9", 155.36, 58.32], ["M9", 155.36, 64.32], ["M9", 198.56, 52.32], ["M9", 198.56, 58.32], ["M9", 198.56, 64.32], ["M9", 241.76, 52.32], ["M9", 241.76, 58.32], ["M9", 241.76, 64.32], ["M9", 284.96, 52.32], ["M9", 284.96, 58.32], ["M9", 284.96, 64.32],
  ["M9", 25.76, 95.52], ["M9", 25.76, 101.52], ["M9", 25.76, 107.52], ["M9", 68.96, 95.52], ["M9", 68.96, 101.52], ["M9", 68.96, 107.52], ["M9", 112.16, 95.52], ["M9", 112.16, 101.52], ["M9", 112.16, 107.52], ["M9", 155.36, 95.52], ["M9", 155.36, 101.52], ["M9", 155.36, 107.52], ["M9", 198.56, 95.52], ["M9", 198.56, 101.52], ["M9", 198.56, 107.52], ["M9", 241.76, 95.52], ["M9", 241.76, 101.52], ["M9", 241.76, 107.52], ["M9", 284.96, 95.52], ["M9", 284.96, 101.52], ["M9", 284.96, 107.52],
  ["M9", 25.76, 138.72], ["M9", 25.76, 144.72], ["M9", 25.76, 150.72], ["M9", 68.96, 138.72], ["M9", 68.96, 144.72], ["M9", 68.96, 150.72], ["M9", 112.16, 138.72], ["M9", 112.16, 144.72], ["M9", 112.16, 150.72], ["M9", 155.36, 138.72], ["M9", 155.36, 144.72], ["M9", 155.36, 150.72], ["M9", 198.56, 138.72], ["M9", 198.56, 144.72], ["M9", 198.56, 150.72], ["M9", 241.76, 138.72], ["M9", 241.76, 144.72], ["M9", 241.76, 150.72], ["M9", 284.96, 138.72], ["M9", 284.96, 144.72], ["M9", 284.96, 150.72],
  ["M9", 25.76, 181.92], ["M9", 25.76, 187.92], ["M9", 25.76, 193.92], ["M9", 68.96, 181.92], ["M9", 68.96, 187.92], ["M9", 68.96, 193.92], ["M9", 112.16, 181.92], ["M9", 112.16, 187.92], ["M9", 112.16, 193.92], ["M9", 155.36, 181.92], ["M9", 155.36, 187.92], ["M9", 155.36, 193.92], ["M9", 198.56, 181.92], ["M9", 198.56, 187.92], ["M9", 198.56, 193.92], ["M9", 241.76, 181.92], ["M9", 241.76, 187.92], ["M9", 241.76, 193.92], ["M9", 284.96, 181.92], ["M9", 284.96, 187.92], ["M9", 284.96, 193.92],
  ["M9", 25.76, 225.12], ["M9", 25.76, 231.12], ["M9", 25.76, 237.12], ["M9", 68.96, 225.12], ["M9", 68.96, 231.12], ["M9", 68.96, 237.12], ["M9", 112.16, 225.12], ["M9", 112.16, 231.12], ["M9", 112.16, 237.12], ["M9", 155.36, 225.12], ["M9", 155.36, 231.12], ["M9", 155.36, 237.12], ["M9", 198.56, 225.12], ["M9", 198.56, 231.12], ["M9", 198.56, 237.12], ["M9", 241.76, 225.12], ["M9", 241.76, 231.12], ["M9", 241.76, 237.12], ["M9", 284.96, 225.12], ["M9", 284.96, 231.12], ["M9", 284.96, 237.12],
  ["M9", 25.76, 268.32], ["M9", 25.76, 274.32], ["M9", 25.76, 280.32], ["M9", 68.96, 268.32], ["M9", 68.96, 274.32], ["M9", 68.96, 280.32], ["M9", 112.16, 268.32], ["M9", 112.16, 274.32], ["M9", 112.16, 280.32], ["M9", 155.36, 268.32], ["M9", 155.36, 274.32], ["M9", 155.36, 280.32], ["M9", 198.56, 268.32], ["M9", 198.56, 274.32], ["M9", 198.56, 280.32], ["M9", 241.76, 268.32], ["M9", 241.76, 274.32], ["M9", 241.76, 280.32], ["M9", 284.96, 268.32], ["M9", 284.96, 274.32], ["M9", 284.96, 280.32],
  ["M9", 25.76, 311.52], ["M9", 25.76, 317.52], ["M9", 25.76, 323.52], ["M9", 68.96, 311.52], ["M9", 68.96, 317.52], ["M9", 68.96, 323.52], ["M9", 112.16, 311.52], ["M9", 112.16, 317.52], ["M9", 112.16, 323.52], ["M9", 155.36, 311.52], ["M9", 155.36, 317.52], ["M9", 155.36, 323.52], ["M9", 198.56, 311.52], ["M9", 198.56, 317.52], ["M9", 198.56, 323.52], ["M9", 241.76, 311.52], ["M9", 241.76, 317.52], ["M9", 241.76, 323.52], ["M9", 284.96, 311.52], ["M9", 284.96, 317.52], ["M9", 284.96, 323.52],
]

# The shuffle latency checker, bound into the slices outside the sign-off bench, must catch a
# shuffle row that comes back a cycle late.
[[fault]]
name = "late_shuffle_row"
build = "sh tests/faults/late_shuffle_row.sh"
command = "make bench-shuffle-latency"
says = "BENCH FAIL shuffle pass 1 row"
