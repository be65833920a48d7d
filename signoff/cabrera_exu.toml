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
