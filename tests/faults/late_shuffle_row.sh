#!/bin/sh
# Deliberate test bug: the shuffle unit marks its destination rows valid one cycle late, as if a
# spine stage too many stood on the way back to the slices.
set -eu
file=${1:-rtl/shuffle/exu_shuffle.sv}
sed -i 's/^  assign shf_dst\([0-3]\)_valid = dst_valid_q\[\([0-3]\)\];/  assign shf_dst\1_valid = dst_valid_late[\2];/' "$file"
sed -i 's/^  logic \[3:0\] dst_valid_q;/  logic [3:0] dst_valid_q;\n  logic [3:0] dst_valid_late;\n\n  always_ff @(posedge clk) begin\n    dst_valid_late <= dst_valid_q;\n  end/' "$file"
