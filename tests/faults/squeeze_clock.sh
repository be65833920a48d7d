#!/bin/sh
# Deliberate test bug: the core clock of the constraints runs at 600 ps instead of 909 ps.
set -eu
sdc=$1
sed -i 's/create_clock -name clk -period 909 /create_clock -name clk -period 600 /' "$sdc"
grep -q 'create_clock -name clk -period 600 ' "$sdc"
