# Lane slice, final revision: implementation settings for sign-off
include = "signoff/exu_slice.limits.toml"
name = "exu_slice-final"
design = "designs/exu_slice_final.json"

[files]
synth = "build/final/exu_slice/1_synth.v"
def = "build/final/exu_slice/6_final.def"
gds = "build/final/exu_slice/6_final.gds"

# The final revision is laid out again inside the base's signed-off floorplan. Macros, keep-out and
# power grid are kinds that this table cannot name, so make compare-frozen holds them.
[frozen]
start = "build/exu_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """netlist, logic and clock_tree are left out because the drop changes the collector-to-lane \
logic and is synthesized again, so cells, nets and the tree are new; placement and base_layers are \
left out because the new netlist is placed, clocked and routed anew inside the frozen floorplan, so \
no standard cell or wire of the base is kept"""

# The drop halves the issue interval of compactable warps on two-source operations without bank
# conflicts: 1 cycle within 3% (specification, Final revision, Build and verification). The
# figure is the testbench's compaction run (FIGURE compact_issue_interval).
[[goal]]
figure = "bench_compact_issue_interval"
min = 0.97
max = 1.03

[[mode]]
name = "func"
sdc = ["build/final/src/constraints/exu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/src/constraints/exu_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/final/src/model/cells/fakeregfile_128x64.sv"]

# The shuffle result takes its register, warp and pass from the write control that the issued
# command carries, so shf_dst_pass is not read. The final revision reads op_pass[1], which marks a
# compacted pass.
[[allow]]
what = "unread_input"
names = ["shf_dst_pass"]
reason = "the shuffle result's pass comes with the issued command"

# Scan flops and chains are inserted in layout; the RTL declares the ports only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Port budgets as the base revision's, since the ports and the top around them are unchanged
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
