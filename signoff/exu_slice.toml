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

# The shuffle result takes its register, warp and pass from the write control that the issued
# command carries, so shf_dst_pass is not read. op_pass[1] marks a compacted pass, which only the
# final revision issues.
[[allow]]
what = "unread_input"
names = ["shf_dst_pass", "op_pass[1]"]
reason = "the shuffle result's pass comes with the issued command, and the base revision issues no compacted pass"

# Scan flops and chains are inserted in layout; the RTL declares the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Port budgets: every partition port is registered on both sides, so the outside takes 70% of
# the period in func. Scan data gets 4 ns of the 10 ns shift cycle on each side.
# Load-return inputs come straight from the top's pins, so they take the top's 450 ps budget
# plus the path through the south strip.
[[timing.port]]
name = "ld_ret_*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# The floorplan and scan target check must catch a macro that faces the wrong way.
[[fault]]
name = "turned_macro"
build = "sh tests/faults/turn_macro.sh"
command = "make check-targets-exu_slice"
says = "FAIL macros/orientation"
needs = ["build/exu_slice/2_floorplan.def", "build/exu_slice/3_place.def"]
