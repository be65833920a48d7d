#!/bin/sh
# Deliberate test bug: the loads of scan_in[0] and scan_in[1] trade places, so the first two chains
# of the netlist cross.
set -eu
netlist=$1
sed -i -e 's/(scan_in\[0\])/(scan_in_swap)/' -e 's/(scan_in\[1\])/(scan_in[0])/' \
  -e 's/(scan_in_swap)/(scan_in[1])/' "$netlist"
grep -q '(scan_in\[1\])' "$netlist"
