# Shuffle unit: implementation settings for sign-off
include = "signoff/exu_shuffle.limits.toml"
design = "designs/exu_shuffle.json"

[files]
synth = "build/exu_shuffle/1_synth.v"
def = "build/exu_shuffle/6_final.def"
gds = "build/exu_shuffle/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_shuffle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_shuffle.shift.sdc"]

# A shuffle command's immediate carries the lane value in bits 4 to 0, the width code in bits 10
# to 8 and the mode in bits 13 and 12. Bits 7 to 5 and 11 are reserved.
[[allow]]
what = "unread_input"
names = ["op_imm[5]", "op_imm[6]", "op_imm[7]", "op_imm[11]"]
reason = "reserved bits of the shuffle command's immediate"

# Scan flops and chains are inserted in layout; the RTL declares the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Port budgets: every partition port is registered on both sides, so the outside takes 70% of
# the period in func. Scan data gets 4 ns of the 10 ns shift cycle on each side.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.636]
output_ns = [0.0, 0.636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The sustained workload issues dot products only and leaves this unit's clock gate shut, so its
# power and drop are taken from the shuffle run, which keeps shuffles going every 2 cycles.
[power]
workload = "test=shuffle"
