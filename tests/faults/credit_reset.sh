#!/bin/sh
# Deliberate test bug: the load-return credit counters hold their value in reset instead of
# taking the queue depth, so ld_ret_ready stays unknown after a reset from an unknown state.
set -eu
root=$1
file=$root/rtl/top/exu_load_return.sv
sed -i 's/^\(\s*credit\s*\)<= {4{QUEUE_DEPTH}};/\1<= credit;/' "$file"
grep -q '^\s*credit\s*<= credit;' "$file"
