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
