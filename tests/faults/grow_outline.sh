#!/bin/sh
# Deliberate test bug: the die grows by one placement step (0.432 um) to the east, as a floorplan
# that sized its outline from the netlist again would do.
set -eu
def=$1
units=$(awk '/^UNITS DISTANCE MICRONS/ { print $4 }' "$def")
awk -v step=$(( units * 432 / 1000 )) '
  /^DIEAREA/ && !done { $7 = $7 + step; done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$def" > "$def.fault"
mv "$def.fault" "$def"
