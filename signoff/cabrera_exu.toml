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

# Static IR drop is fed at bump-like points. VDD and VSS bumps stand in a staggered array, 49 of
# each, each rail's 45.36 um apart (seven M9 strap pitches). Each bump's 16 um pad meets the three
# straps of its net within 8 um of its centre, and three points along each strap stand for it. Fed
# over every top strap, the grid would show far less drop than a package gives it.
[power]
sources.VDD = [
  ["M9", 7.4, 17.2], ["M9", 7.4, 23.2], ["M9", 7.4, 29.2], ["M9", 13.88, 17.2], ["M9", 13.88, 23.2], ["M9", 13.88, 29.2], ["M9", 20.36, 17.2], ["M9", 20.36, 23.2], ["M9", 20.36, 29.2],
  ["M9", 52.76, 17.2], ["M9", 52.76, 23.2], ["M9", 52.76, 29.2], ["M9", 59.24, 17.2], ["M9", 59.24, 23.2], ["M9", 59.24, 29.2], ["M9", 65.72, 17.2], ["M9", 65.72, 23.2], ["M9", 65.72, 29.2],
  ["M9", 98.12, 17.2], ["M9", 98.12, 23.2], ["M9", 98.12, 29.2], ["M9", 104.6, 17.2], ["M9", 104.6, 23.2], ["M9", 104.6, 29.2], ["M9", 111.08, 17.2], ["M9", 111.08, 23.2], ["M9", 111.08, 29.2],
  ["M9", 143.48, 17.2], ["M9", 143.48, 23.2], ["M9", 143.48, 29.2], ["M9", 149.96, 17.2], ["M9", 149.96, 23.2], ["M9", 149.96, 29.2], ["M9", 156.44, 17.2], ["M9", 156.44, 23.2], ["M9", 156.44, 29.2],
  ["M9", 188.84, 17.2], ["M9", 188.84, 23.2], ["M9", 188.84, 29.2], ["M9", 195.32, 17.2], ["M9", 195.32, 23.2], ["M9", 195.32, 29.2], ["M9", 201.8, 17.2], ["M9", 201.8, 23.2], ["M9", 201.8, 29.2],
  ["M9", 234.2, 17.2], ["M9", 234.2, 23.2], ["M9", 234.2, 29.2], ["M9", 240.68, 17.2], ["M9", 240.68, 23.2], ["M9", 240.68, 29.2], ["M9", 247.16, 17.2], ["M9", 247.16, 23.2], ["M9", 247.16, 29.2],
  ["M9", 279.56, 17.2], ["M9", 279.56, 23.2], ["M9", 279.56, 29.2], ["M9", 286.04, 17.2], ["M9", 286.04, 23.2], ["M9", 286.04, 29.2], ["M9", 292.52, 17.2], ["M9", 292.52, 23.2], ["M9", 292.52, 29.2],
  ["M9", 7.4, 62.56], ["M9", 7.4, 68.56], ["M9", 7.4, 74.56], ["M9", 13.88, 62.56], ["M9", 13.88, 68.56], ["M9", 13.88, 74.56], ["M9", 20.36, 62.56], ["M9", 20.36, 68.56], ["M9", 20.36, 74.56],
  ["M9", 52.76, 62.56], ["M9", 52.76, 68.56], ["M9", 52.76, 74.56], ["M9", 59.24, 62.56], ["M9", 59.24, 68.56], ["M9", 59.24, 74.56], ["M9", 65.72, 62.56], ["M9", 65.72, 68.56], ["M9", 65.72, 74.56],
  ["M9", 98.12, 62.56], ["M9", 98.12, 68.56], ["M9", 98.12, 74.56], ["M9", 104.6, 62.56], ["M9", 104.6, 68.56], ["M9", 104.6, 74.56], ["M9", 111.08, 62.56], ["M9", 111.08, 68.56], ["M9", 111.08, 74.56],
  ["M9", 143.48, 62.56], ["M9", 143.48, 68.56], ["M9", 143.48, 74.56], ["M9", 149.96, 62.56], ["M9", 149.96, 68.56], ["M9", 149.96, 74.56], ["M9", 156.44, 62.56], ["M9", 156.44, 68.56], ["M9", 156.44, 74.56],
  ["M9", 188.84, 62.56], ["M9", 188.84, 68.56], ["M9", 188.84, 74.56], ["M9", 195.32, 62.56], ["M9", 195.32, 68.56], ["M9", 195.32, 74.56], ["M9", 201.8, 62.56], ["M9", 201.8, 68.56], ["M9", 201.8, 74.56],
  ["M9", 234.2, 62.56], ["M9", 234.2, 68.56], ["M9", 234.2, 74.56], ["M9", 240.68, 62.56], ["M9", 240.68, 68.56], ["M9", 240.68, 74.56], ["M9", 247.16, 62.56], ["M9", 247.16, 68.56], ["M9", 247.16, 74.56],
  ["M9", 279.56, 62.56], ["M9", 279.56, 68.56], ["M9", 279.56, 74.56], ["M9", 286.04, 62.56], ["M9", 286.04, 68.56], ["M9", 286.04, 74.56], ["M9", 292.52, 62.56], ["M9", 292.52, 68.56], ["M9", 292.52, 74.56],
  ["M9", 7.4, 107.92], ["M9", 7.4, 113.92], ["M9", 7.4, 119.92], ["M9", 13.88, 107.92], ["M9", 13.88, 113.92], ["M9", 13.88, 119.92], ["M9", 20.36, 107.92], ["M9", 20.36, 113.92], ["M9", 20.36, 119.92],
  ["M9", 52.76, 107.92], ["M9", 52.76, 113.92], ["M9", 52.76, 119.92], ["M9", 59.24, 107.92], ["M9", 59.24, 113.92], ["M9", 59.24, 119.92], ["M9", 65.72, 107.92], ["M9", 65.72, 113.92], ["M9", 65.72, 119.92],
  ["M9", 98.12, 107.92], ["M9", 98.12, 113.92], ["M9", 98.12, 119.92], ["M9", 104.6, 107.92], ["M9", 104.6, 113.92], ["M9", 104.6, 119.92], ["M9", 111.08, 107.92], ["M9", 111.08, 113.92], ["M9", 111.08, 119.92],
  ["M9", 143.48, 107.92], ["M9", 143.48, 113.92], ["M9", 143.48, 119.92], ["M9", 149.96, 107.92], ["M9", 149.96, 113.92], ["M9", 149.96, 119.92], ["M9", 156.44, 107.92], ["M9", 156.44, 113.92], ["M9", 156.44, 119.92],
  ["M9", 188.84, 107.92], ["M9", 188.84, 113.92], ["M9", 188.84, 119.92], ["M9", 195.32, 107.92], ["M9", 195.32, 113.92], ["M9", 195.32, 119.92], ["M9", 201.8, 107.92], ["M9", 201.8, 113.92], ["M9", 201.8, 119.92],
  ["M9", 234.2, 107.92], ["M9", 234.2, 113.92], ["M9", 234.2, 119.92], ["M9", 240.68, 107.92], ["M9", 240.68, 113.92], ["M9", 240.68, 119.92], ["M9", 247.16, 107.92], ["M9", 247.16, 113.92], ["M9", 247.16, 119.92],
  ["M9", 279.56, 107.92], ["M9", 279.56, 113.92], ["M9", 279.56, 119.92], ["M9", 286.04, 107.92], ["M9", 286.04, 113.92], ["M9", 286.04, 119.92], ["M9", 292.52, 107.92], ["M9", 292.52, 113.92], ["M9", 292.52, 119.92],
  ["M9", 7.4, 153.28], ["M9", 7.4, 159.28], ["M9", 7.4, 165.28], ["M9", 13.88, 153.28], ["M9", 13.88, 159.28], ["M9", 13.88, 165.28], ["M9", 20.36, 153.28], ["M9", 20.36, 159.28], ["M9", 20.36, 165.28],
  ["M9", 52.76, 153.28], ["M9", 52.76, 159.28], ["M9", 52.76, 165.28], ["M9", 59.24, 153.28], ["M9", 59.24, 159.28], ["M9", 59.24, 165.28], ["M9", 65.72, 153.28], ["M9", 65.72, 159.28], ["M9", 65.72, 165.28],
  ["M9", 98.12, 153.28], ["M9", 98.12, 159.28], ["M9", 98.12, 165.28], ["M9", 104.6, 153.28], ["M9", 104.6, 159.28], ["M9", 104.6, 165.28], ["M9", 111.08, 153.28], ["M9", 111.08, 159.28], ["M9", 111.08, 165.28],
  ["M9", 143.48, 153.28], ["M9", 143.48, 159.28], ["M9", 143.48, 165.28], ["M9", 149.96, 153.28], ["M9", 149.96, 159.28], ["M9", 149.96, 165.28], ["M9", 156.44, 153.28], ["M9", 156.44, 159.28], ["M9", 156.44, 165.28],
  ["M9", 188.84, 153.28], ["M9", 188.84, 159.28], ["M9", 188.84, 165.28], ["M9", 195.32, 153.28], ["M9", 195.32, 159.28], ["M9", 195.32, 165.28], ["M9", 201.8, 153.28], ["M9", 201.8, 159.28], ["M9", 201.8, 165.28],
  ["M9", 234.2, 153.28], ["M9", 234.2, 159.28], ["M9", 234.2, 165.28], ["M9", 240.68, 153.28], ["M9", 240.68, 159.28], ["M9", 240.68, 165.28], ["M9", 247.16, 153.28], ["M9", 247.16, 159.28], ["M9", 247.16, 165.28],
  ["M9", 279.56, 153.28], ["M9", 279.56, 159.28], ["M9", 279.56, 165.28], ["M9", 286.04, 153.28], ["M9", 286.04, 159.28], ["M9", 286.04, 165.28], ["M9", 292.52, 153.28], ["M9", 292.52, 159.28], ["M9", 292.52, 165.28],
  ["M9", 7.4, 198.64], ["M9", 7.4, 204.64], ["M9", 7.4, 210.64], ["M9", 13.88, 198.64], ["M9", 13.88, 204.64], ["M9", 13.88, 210.64], ["M9", 20.36, 198.64], ["M9", 20.36, 204.64], ["M9", 20.36, 210.64],
  ["M9", 52.76, 198.64], ["M9", 52.76, 204.64], ["M9", 52.76, 210.64], ["M9", 59.24, 198.64], ["M9", 59.24, 204.64], ["M9", 59.24, 210.64], ["M9", 65.72, 198.64], ["M9", 65.72, 204.64], ["M9", 65.72, 210.64],
  ["M9", 98.12, 198.64], ["M9", 98.12, 204.64], ["M9", 98.12, 210.64], ["M9", 104.6, 198.64], ["M9", 104.6, 204.64], ["M9", 104.6, 210.64], ["M9", 111.08, 198.64], ["M9", 111.08, 204.64], ["M9", 111.08, 210.64],
  ["M9", 143.48, 198.64], ["M9", 143.48, 204.64], ["M9", 143.48, 210.64], ["M9", 149.96, 198.64], ["M9", 149.96, 204.64], ["M9", 149.96, 210.64], ["M9", 156.44, 198.64], ["M9", 156.44, 204.64], ["M9", 156.44, 210.64],
  ["M9", 188.84, 198.64], ["M9", 188.84, 204.64], ["M9", 188.84, 210.64], ["M9", 195.32, 198.64], ["M9", 195.32, 204.64], ["M9", 195.32, 210.64], ["M9", 201.8, 198.64], ["M9", 201.8, 204.64], ["M9", 201.8, 210.64],
  ["M9", 234.2, 198.64], ["M9", 234.2, 204.64], ["M9", 234.2, 210.64], ["M9", 240.68, 198.64], ["M9", 240.68, 204.64], ["M9", 240.68, 210.64], ["M9", 247.16, 198.64], ["M9", 247.16, 204.64], ["M9", 247.16, 210.64],
  ["M9", 279.56, 198.64], ["M9", 279.56, 204.64], ["M9", 279.56, 210.64], ["M9", 286.04, 198.64], ["M9", 286.04, 204.64], ["M9", 286.04, 210.64], ["M9", 292.52, 198.64], ["M9", 292.52, 204.64], ["M9", 292.52, 210.64],
  ["M9", 7.4, 244], ["M9", 7.4, 250], ["M9", 7.4, 256], ["M9", 13.88, 244], ["M9", 13.88, 250], ["M9", 13.88, 256], ["M9", 20.36, 244], ["M9", 20.36, 250], ["M9", 20.36, 256],
  ["M9", 52.76, 244], ["M9", 52.76, 250], ["M9", 52.76, 256], ["M9", 59.24, 244], ["M9", 59.24, 250], ["M9", 59.24, 256], ["M9", 65.72, 244], ["M9", 65.72, 250], ["M9", 65.72, 256],
  ["M9", 98.12, 244], ["M9", 98.12, 250], ["M9", 98.12, 256], ["M9", 104.6, 244], ["M9", 104.6, 250], ["M9", 104.6, 256], ["M9", 111.08, 244], ["M9", 111.08, 250], ["M9", 111.08, 256],
  ["M9", 143.48, 244], ["M9", 143.48, 250], ["M9", 143.48, 256], ["M9", 149.96, 244], ["M9", 149.96, 250], ["M9", 149.96, 256], ["M9", 156.44, 244], ["M9", 156.44, 250], ["M9", 156.44, 256],
  ["M9", 188.84, 244], ["M9", 188.84, 250], ["M9", 188.84, 256], ["M9", 195.32, 244], ["M9", 195.32, 250], ["M9", 195.32, 256], ["M9", 201.8, 244], ["M9", 201.8, 250], ["M9", 201.8, 256],
  ["M9", 234.2, 244], ["M9", 234.2, 250], ["M9", 234.2, 256], ["M9", 240.68, 244], ["M9", 240.68, 250], ["M9", 240.68, 256], ["M9", 247.16, 244], ["M9", 247.16, 250], ["M9", 247.16, 256],
  ["M9", 279.56, 244], ["M9", 279.56, 250], ["M9", 279.56, 256], ["M9", 286.04, 244], ["M9", 286.04, 250], ["M9", 286.04, 256], ["M9", 292.52, 244], ["M9", 292.52, 250], ["M9", 292.52, 256],
  ["M9", 7.4, 289.36], ["M9", 7.4, 295.36], ["M9", 7.4, 301.36], ["M9", 13.88, 289.36], ["M9", 13.88, 295.36], ["M9", 13.88, 301.36], ["M9", 20.36, 289.36], ["M9", 20.36, 295.36], ["M9", 20.36, 301.36],
  ["M9", 52.76, 289.36], ["M9", 52.76, 295.36], ["M9", 52.76, 301.36], ["M9", 59.24, 289.36], ["M9", 59.24, 295.36], ["M9", 59.24, 301.36], ["M9", 65.72, 289.36], ["M9", 65.72, 295.36], ["M9", 65.72, 301.36],
  ["M9", 98.12, 289.36], ["M9", 98.12, 295.36], ["M9", 98.12, 301.36], ["M9", 104.6, 289.36], ["M9", 104.6, 295.36], ["M9", 104.6, 301.36], ["M9", 111.08, 289.36], ["M9", 111.08, 295.36], ["M9", 111.08, 301.36],
  ["M9", 143.48, 289.36], ["M9", 143.48, 295.36], ["M9", 143.48, 301.36], ["M9", 149.96, 289.36], ["M9", 149.96, 295.36], ["M9", 149.96, 301.36], ["M9", 156.44, 289.36], ["M9", 156.44, 295.36], ["M9", 156.44, 301.36],
  ["M9", 188.84, 289.36], ["M9", 188.84, 295.36], ["M9", 188.84, 301.36], ["M9", 195.32, 289.36], ["M9", 195.32, 295.36], ["M9", 195.32, 301.36], ["M9", 201.8, 289.36], ["M9", 201.8, 295.36], ["M9", 201.8, 301.36],
  ["M9", 234.2, 289.36], ["M9", 234.2, 295.36], ["M9", 234.2, 301.36], ["M9", 240.68, 289.36], ["M9", 240.68, 295.36], ["M9", 240.68, 301.36], ["M9", 247.16, 289.36], ["M9", 247.16, 295.36], ["M9", 247.16, 301.36],
  ["M9", 279.56, 289.36], ["M9", 279.56, 295.36], ["M9", 279.56, 301.36], ["M9", 286.04, 289.36], ["M9", 286.04, 295.36], ["M9", 286.04, 301.36], ["M9", 292.52, 289.36], ["M9", 292.52, 295.36], ["M9", 292.52, 301.36],
]
sources.VSS = [
  ["M9", 30.08, 39.88], ["M9", 30.08, 45.88], ["M9", 30.08, 51.88], ["M9", 36.56, 39.88], ["M9", 36.56, 45.88], ["M9", 36.56, 51.88], ["M9", 43.04, 39.88], ["M9", 43.04, 45.88], ["M9", 43.04, 51.88],
  ["M9", 75.44, 39.88], ["M9", 75.44, 45.88], ["M9", 75.44, 51.88], ["M9", 81.92, 39.88], ["M9", 81.92, 45.88], ["M9", 81.92, 51.88], ["M9", 88.4, 39.88], ["M9", 88.4, 45.88], ["M9", 88.4, 51.88],
  ["M9", 120.8, 39.88], ["M9", 120.8, 45.88], ["M9", 120.8, 51.88], ["M9", 127.28, 39.88], ["M9", 127.28, 45.88], ["M9", 127.28, 51.88], ["M9", 133.76, 39.88], ["M9", 133.76, 45.88], ["M9", 133.76, 51.88],
  ["M9", 166.16, 39.88], ["M9", 166.16, 45.88], ["M9", 166.16, 51.88], ["M9", 172.64, 39.88], ["M9", 172.64, 45.88], ["M9", 172.64, 51.88], ["M9", 179.12, 39.88], ["M9", 179.12, 45.88], ["M9", 179.12, 51.88],
  ["M9", 211.52, 39.88], ["M9", 211.52, 45.88], ["M9", 211.52, 51.88], ["M9", 218, 39.88], ["M9", 218, 45.88], ["M9", 218, 51.88], ["M9", 224.48, 39.88], ["M9", 224.48, 45.88], ["M9", 224.48, 51.88],
  ["M9", 256.88, 39.88], ["M9", 256.88, 45.88], ["M9", 256.88, 51.88], ["M9", 263.36, 39.88], ["M9", 263.36, 45.88], ["M9", 263.36, 51.88], ["M9", 269.84, 39.88], ["M9", 269.84, 45.88], ["M9", 269.84, 51.88],
  ["M9", 302.24, 39.88], ["M9", 302.24, 45.88], ["M9", 302.24, 51.88], ["M9", 308.72, 39.88], ["M9", 308.72, 45.88], ["M9", 308.72, 51.88], ["M9", 315.2, 39.88], ["M9", 315.2, 45.88], ["M9", 315.2, 51.88],
  ["M9", 30.08, 85.24], ["M9", 30.08, 91.24], ["M9", 30.08, 97.24], ["M9", 36.56, 85.24], ["M9", 36.56, 91.24], ["M9", 36.56, 97.24], ["M9", 43.04, 85.24], ["M9", 43.04, 91.24], ["M9", 43.04, 97.24],
  ["M9", 75.44, 85.24], ["M9", 75.44, 91.24], ["M9", 75.44, 97.24], ["M9", 81.92, 85.24], ["M9", 81.92, 91.24], ["M9", 81.92, 97.24], ["M9", 88.4, 85.24], ["M9", 88.4, 91.24], ["M9", 88.4, 97.24],
  ["M9", 120.8, 85.24], ["M9", 120.8, 91.24], ["M9", 120.8, 97.24], ["M9", 127.28, 85.24], ["M9", 127.28, 91.24], ["M9", 127.28, 97.24], ["M9", 133.76, 85.24], ["M9", 133.76, 91.24], ["M9", 133.76, 97.24],
  ["M9", 166.16, 85.24], ["M9", 166.16, 91.24], ["M9", 166.16, 97.24], ["M9", 172.64, 85.24], ["M9", 172.64, 91.24], ["M9", 172.64, 97.24], ["M9", 179.12, 85.24], ["M9", 179.12, 91.24], ["M9", 179.12, 97.24],
  ["M9", 211.52, 85.24], ["M9", 211.52, 91.24], ["M9", 211.52, 97.24], ["M9", 218, 85.24], ["M9", 218, 91.24], ["M9", 218, 97.24], ["M9", 224.48, 85.24], ["M9", 224.48, 91.24], ["M9", 224.48, 97.24],
  ["M9", 256.88, 85.24], ["M9", 256.88, 91.24], ["M9", 256.88, 97.24], ["M9", 263.36, 85.24], ["M9", 263.36, 91.24], ["M9", 263.36, 97.24], ["M9", 269.84, 85.24], ["M9", 269.84, 91.24], ["M9", 269.84, 97.24],
  ["M9", 302.24, 85.24], ["M9", 302.24, 91.24], ["M9", 302.24, 97.24], ["M9", 308.72, 85.24], ["M9", 308.72, 91.24], ["M9", 308.72, 97.24], ["M9", 315.2, 85.24], ["M9", 315.2, 91.24], ["M9", 315.2, 97.24],
  ["M9", 30.08, 130.6], ["M9", 30.08, 136.6], ["M9", 30.08, 142.6], ["M9", 36.56, 130.6], ["M9", 36.56, 136.6], ["M9", 36.56, 142.6], ["M9", 43.04, 130.6], ["M9", 43.04, 136.6], ["M9", 43.04, 142.6],
  ["M9", 75.44, 130.6], ["M9", 75.44, 136.6], ["M9", 75.44, 142.6], ["M9", 81.92, 130.6], ["M9", 81.92, 136.6], ["M9", 81.92, 142.6], ["M9", 88.4, 130.6], ["M9", 88.4, 136.6], ["M9", 88.4, 142.6],
  ["M9", 120.8, 130.6], ["M9", 120.8, 136.6], ["M9", 120.8, 142.6], ["M9", 127.28, 130.6], ["M9", 127.28, 136.6], ["M9", 127.28, 142.6], ["M9", 133.76, 130.6], ["M9", 133.76, 136.6], ["M9", 133.76, 142.6],
  ["M9", 166.16, 130.6], ["M9", 166.16, 136.6], ["M9", 166.16, 142.6], ["M9", 172.64, 130.6], ["M9", 172.64, 136.6], ["M9", 172.64, 142.6], ["M9", 179.12, 130.6], ["M9", 179.12, 136.6], ["M9", 179.12, 142.6],
  ["M9", 211.52, 130.6], ["M9", 211.52, 136.6], ["M9", 211.52, 142.6], ["M9", 218, 130.6], ["M9", 218, 136.6], ["M9", 218, 142.6], ["M9", 224.48, 130.6], ["M9", 224.48, 136.6], ["M9", 224.48, 142.6],
  ["M9", 256.88, 130.6], ["M9", 256.88, 136.6], ["M9", 256.88, 142.6], ["M9", 263.36, 130.6], ["M9", 263.36, 136.6], ["M9", 263.36, 142.6], ["M9", 269.84, 130.6], ["M9", 269.84, 136.6], ["M9", 269.84, 142.6],
  ["M9", 302.24, 130.6], ["M9", 302.24, 136.6], ["M9", 302.24, 142.6], ["M9", 308.72, 130.6], ["M9", 308.72, 136.6], ["M9", 308.72, 142.6], ["M9", 315.2, 130.6], ["M9", 315.2, 136.6], ["M9", 315.2, 142.6],
  ["M9", 30.08, 175.96], ["M9", 30.08, 181.96], ["M9", 30.08, 187.96], ["M9", 36.56, 175.96], ["M9", 36.56, 181.96], ["M9", 36.56, 187.96], ["M9", 43.04, 175.96], ["M9", 43.04, 181.96], ["M9", 43.04, 187.96],
  ["M9", 75.44, 175.96], ["M9", 75.44, 181.96], ["M9", 75.44, 187.96], ["M9", 81.92, 175.96], ["M9", 81.92, 181.96], ["M9", 81.92, 187.96], ["M9", 88.4, 175.96], ["M9", 88.4, 181.96], ["M9", 88.4, 187.96],
  ["M9", 120.8, 175.96], ["M9", 120.8, 181.96], ["M9", 120.8, 187.96], ["M9", 127.28, 175.96], ["M9", 127.28, 181.96], ["M9", 127.28, 187.96], ["M9", 133.76, 175.96], ["M9", 133.76, 181.96], ["M9", 133.76, 187.96],
  ["M9", 166.16, 175.96], ["M9", 166.16, 181.96], ["M9", 166.16, 187.96], ["M9", 172.64, 175.96], ["M9", 172.64, 181.96], ["M9", 172.64, 187.96], ["M9", 179.12, 175.96], ["M9", 179.12, 181.96], ["M9", 179.12, 187.96],
  ["M9", 211.52, 175.96], ["M9", 211.52, 181.96], ["M9", 211.52, 187.96], ["M9", 218, 175.96], ["M9", 218, 181.96], ["M9", 218, 187.96], ["M9", 224.48, 175.96], ["M9", 224.48, 181.96], ["M9", 224.48, 187.96],
  ["M9", 256.88, 175.96], ["M9", 256.88, 181.96], ["M9", 256.88, 187.96], ["M9", 263.36, 175.96], ["M9", 263.36, 181.96], ["M9", 263.36, 187.96], ["M9", 269.84, 175.96], ["M9", 269.84, 181.96], ["M9", 269.84, 187.96],
  ["M9", 302.24, 175.96], ["M9", 302.24, 181.96], ["M9", 302.24, 187.96], ["M9", 308.72, 175.96], ["M9", 308.72, 181.96], ["M9", 308.72, 187.96], ["M9", 315.2, 175.96], ["M9", 315.2, 181.96], ["M9", 315.2, 187.96],
  ["M9", 30.08, 221.32], ["M9", 30.08, 227.32], ["M9", 30.08, 233.32], ["M9", 36.56, 221.32], ["M9", 36.56, 227.32], ["M9", 36.56, 233.32], ["M9", 43.04, 221.32], ["M9", 43.04, 227.32], ["M9", 43.04, 233.32],
  ["M9", 75.44, 221.32], ["M9", 75.44, 227.32], ["M9", 75.44, 233.32], ["M9", 81.92, 221.32], ["M9", 81.92, 227.32], ["M9", 81.92, 233.32], ["M9", 88.4, 221.32], ["M9", 88.4, 227.32], ["M9", 88.4, 233.32],
  ["M9", 120.8, 221.32], ["M9", 120.8, 227.32], ["M9", 120.8, 233.32], ["M9", 127.28, 221.32], ["M9", 127.28, 227.32], ["M9", 127.28, 233.32], ["M9", 133.76, 221.32], ["M9", 133.76, 227.32], ["M9", 133.76, 233.32],
  ["M9", 166.16, 221.32], ["M9", 166.16, 227.32], ["M9", 166.16, 233.32], ["M9", 172.64, 221.32], ["M9", 172.64, 227.32], ["M9", 172.64, 233.32], ["M9", 179.12, 221.32], ["M9", 179.12, 227.32], ["M9", 179.12, 233.32],
  ["M9", 211.52, 221.32], ["M9", 211.52, 227.32], ["M9", 211.52, 233.32], ["M9", 218, 221.32], ["M9", 218, 227.32], ["M9", 218, 233.32], ["M9", 224.48, 221.32], ["M9", 224.48, 227.32], ["M9", 224.48, 233.32],
  ["M9", 256.88, 221.32], ["M9", 256.88, 227.32], ["M9", 256.88, 233.32], ["M9", 263.36, 221.32], ["M9", 263.36, 227.32], ["M9", 263.36, 233.32], ["M9", 269.84, 221.32], ["M9", 269.84, 227.32], ["M9", 269.84, 233.32],
  ["M9", 302.24, 221.32], ["M9", 302.24, 227.32], ["M9", 302.24, 233.32], ["M9", 308.72, 221.32], ["M9", 308.72, 227.32], ["M9", 308.72, 233.32], ["M9", 315.2, 221.32], ["M9", 315.2, 227.32], ["M9", 315.2, 233.32],
  ["M9", 30.08, 266.68], ["M9", 30.08, 272.68], ["M9", 30.08, 278.68], ["M9", 36.56, 266.68], ["M9", 36.56, 272.68], ["M9", 36.56, 278.68], ["M9", 43.04, 266.68], ["M9", 43.04, 272.68], ["M9", 43.04, 278.68],
  ["M9", 75.44, 266.68], ["M9", 75.44, 272.68], ["M9", 75.44, 278.68], ["M9", 81.92, 266.68], ["M9", 81.92, 272.68], ["M9", 81.92, 278.68], ["M9", 88.4, 266.68], ["M9", 88.4, 272.68], ["M9", 88.4, 278.68],
  ["M9", 120.8, 266.68], ["M9", 120.8, 272.68], ["M9", 120.8, 278.68], ["M9", 127.28, 266.68], ["M9", 127.28, 272.68], ["M9", 127.28, 278.68], ["M9", 133.76, 266.68], ["M9", 133.76, 272.68], ["M9", 133.76, 278.68],
  ["M9", 166.16, 266.68], ["M9", 166.16, 272.68], ["M9", 166.16, 278.68], ["M9", 172.64, 266.68], ["M9", 172.64, 272.68], ["M9", 172.64, 278.68], ["M9", 179.12, 266.68], ["M9", 179.12, 272.68], ["M9", 179.12, 278.68],
  ["M9", 211.52, 266.68], ["M9", 211.52, 272.68], ["M9", 211.52, 278.68], ["M9", 218, 266.68], ["M9", 218, 272.68], ["M9", 218, 278.68], ["M9", 224.48, 266.68], ["M9", 224.48, 272.68], ["M9", 224.48, 278.68],
  ["M9", 256.88, 266.68], ["M9", 256.88, 272.68], ["M9", 256.88, 278.68], ["M9", 263.36, 266.68], ["M9", 263.36, 272.68], ["M9", 263.36, 278.68], ["M9", 269.84, 266.68], ["M9", 269.84, 272.68], ["M9", 269.84, 278.68],
  ["M9", 302.24, 266.68], ["M9", 302.24, 272.68], ["M9", 302.24, 278.68], ["M9", 308.72, 266.68], ["M9", 308.72, 272.68], ["M9", 308.72, 278.68], ["M9", 315.2, 266.68], ["M9", 315.2, 272.68], ["M9", 315.2, 278.68],
  ["M9", 30.08, 312.04], ["M9", 30.08, 318.04], ["M9", 30.08, 324.04], ["M9", 36.56, 312.04], ["M9", 36.56, 318.04], ["M9", 36.56, 324.04], ["M9", 43.04, 312.04], ["M9", 43.04, 318.04], ["M9", 43.04, 324.04],
  ["M9", 75.44, 312.04], ["M9", 75.44, 318.04], ["M9", 75.44, 324.04], ["M9", 81.92, 312.04], ["M9", 81.92, 318.04], ["M9", 81.92, 324.04], ["M9", 88.4, 312.04], ["M9", 88.4, 318.04], ["M9", 88.4, 324.04],
  ["M9", 120.8, 312.04], ["M9", 120.8, 318.04], ["M9", 120.8, 324.04], ["M9", 127.28, 312.04], ["M9", 127.28, 318.04], ["M9", 127.28, 324.04], ["M9", 133.76, 312.04], ["M9", 133.76, 318.04], ["M9", 133.76, 324.04],
  ["M9", 166.16, 312.04], ["M9", 166.16, 318.04], ["M9", 166.16, 324.04], ["M9", 172.64, 312.04], ["M9", 172.64, 318.04], ["M9", 172.64, 324.04], ["M9", 179.12, 312.04], ["M9", 179.12, 318.04], ["M9", 179.12, 324.04],
  ["M9", 211.52, 312.04], ["M9", 211.52, 318.04], ["M9", 211.52, 324.04], ["M9", 218, 312.04], ["M9", 218, 318.04], ["M9", 218, 324.04], ["M9", 224.48, 312.04], ["M9", 224.48, 318.04], ["M9", 224.48, 324.04],
  ["M9", 256.88, 312.04], ["M9", 256.88, 318.04], ["M9", 256.88, 324.04], ["M9", 263.36, 312.04], ["M9", 263.36, 318.04], ["M9", 263.36, 324.04], ["M9", 269.84, 312.04], ["M9", 269.84, 318.04], ["M9", 269.84, 324.04],
  ["M9", 302.24, 312.04], ["M9", 302.24, 318.04], ["M9", 302.24, 324.04], ["M9", 308.72, 312.04], ["M9", 308.72, 318.04], ["M9", 308.72, 324.04], ["M9", 315.2, 312.04], ["M9", 315.2, 318.04], ["M9", 315.2, 324.04],
]

# Inputs that the base revision does not read
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words decoded on address bits 11:2, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["issue_op[28]", "issue_op[29]", "issue_op[30]", "issue_op[31]"]
reason = "bits 31:28 of the decoded op are reserved and ignored"

# Each reset pin is asynchronous and enters its own clock domain through a two-flop synchronizer
# wrapper; every other flop resets synchronously from that synchronizer's output.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset pin, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage1"]
modes = ["func"]
reason = "AXI4-Lite reset pin, synchronized to axi_clk"
