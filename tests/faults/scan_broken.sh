#!/bin/sh
# Deliberate test bug: scan_out[3] is tied low and its driver left on a net of its own, so the chain
# never reaches its output.
set -eu
netlist=$1
if grep -q 'assign scan_out\[3\] = ' "$netlist"; then
  sed -i "s/^\(\s*assign scan_out\[3\] = \).*;/\11'b0;/" "$netlist"
else
  sed -i -e 's/(scan_out\[3\])/(scan_out_cut)/' -e "s/^endmodule/  assign scan_out[3] = 1'b0;\nendmodule/" "$netlist"
fi
grep -q "assign scan_out\[3\] = 1'b0;" "$netlist"
