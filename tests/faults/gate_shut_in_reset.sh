#!/bin/sh
# Deliberate test bug: the enable of the lane slice's root clock gate is tied low, so reset never
# opens it and the gated flops miss every reset edge.
set -eu
netlist=$1
sed -i "/u_core_gate\.u_icg /s/\.ENA([^)]*)/.ENA(1'b0)/" "$netlist"
grep -q "u_core_gate\.u_icg .*ENA(1'b0)" "$netlist"
