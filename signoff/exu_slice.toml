# Lane slice: implementation settings for sign-off
include = "signoff/exu_slice.limits.toml"
design = "designs/exu_slice.json"

[files]
synth = "build/exu_slice/1_synth.v"
def = "build/exu_slice/6_final.def"
gds = "build/exu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/cells/fakeregfile_128x64.sv"]

# Scan flops and chains are inserted in layout; the RTL declares the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en low"
