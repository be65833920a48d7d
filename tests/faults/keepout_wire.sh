#!/bin/sh
# Deliberate test bug: the first signal net of the top gets an M2 wire straight across the sensor
# keep-out, which the keep-out's routing blockages forbid.
set -eu
def=$1
awk '
  /^    - PLACEMENT RECT/ && !box { x1 = $5; y1 = $6; x2 = $9; y2 = $10; box = 1 }
  /^NETS / { nets = 1 }
  nets && box && /^    - / && / ;$/ && !done {
    sub(/ ;$/, sprintf(" + ROUTED M2 ( %d %d ) ( %d * ) ;", x1 - 1000, int((y1 + y2) / 2), x2 + 1000))
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$def" > "$def.fault"
mv "$def.fault" "$def"
