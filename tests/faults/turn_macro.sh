#!/bin/sh
# Deliberate test bug: the first macro of the lane slice's west column is turned back to R0, so its
# pins face the west edge instead of the centre column.
set -eu
def=${1:-build/exu_slice/3_place.def}
sed -i '0,/\(fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' "$def"
