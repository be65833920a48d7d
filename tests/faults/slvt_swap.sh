#!/bin/sh
# Deliberate test bug: every RVT cell of the netlist is swapped for its SLVT twin.
set -eu
netlist=$1
sed -i 's/^\(\s*[A-Za-z][A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /' "$netlist"
grep -q '_ASAP7_75t_SL ' "$netlist"
