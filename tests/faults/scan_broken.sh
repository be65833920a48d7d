#!/bin/sh
# Deliberate test bug: scan_out[3] is tied low instead of driven by the last flop of its chain.
set -eu
netlist=$1
sed -i "s/^\(\s*assign scan_out\[3\] = \).*;/\11'b0;/" "$netlist"
grep -q "assign scan_out\[3\] = 1'b0;" "$netlist"
