slice-signoff-1: first whole sign-off run of the lane slice
===========================================================

The slice was taken through clock tree, route, fill and GDS (commit 18b0c1f) and the whole sign-off
ran on it (``signoff run signoff/exu_slice.toml``). Routing, DRC, LVS, slack, clocks, sdc,
constrained and exceptions passed. These items failed:

- ``design``: the testbench bound its shuffle latency checker into ``exu_slice``, which counts as
  reaching inside the design.
- ``bench``, ``coverage``, ``gatesim``, ``power`` and ``ir``: the bench did not build, because the
  design description's file list lacked the file of the test sequences.
- ``rtl`` and ``mutants``: the elaborator refused the ALU's bit-reversal, written as a streaming
  concatenation inside a cast (``exu_alu.sv:37``).
- ``structure``: three inputs unread (``op_pass[1]``, ``shf_dst_pass``, ``shf_dst_valid``).
- ``electrical``: eight ports met logic with no buffer between.
- ``faults``: the planted turned macro passed the target check, because ``make`` rebuilt the
  faulty DEF away in the run's copy of the project.
- ``record``: no ``runs/signoff.csv`` yet.

Fixes: the checker moved to its own bind file and its own run beside the sign-off bench; the file
lists were completed; the bit reversal became plain wiring; the slice now writes a shuffle row only
when ``shf_dst_valid`` is set, and the other two inputs are listed with their reason; every
switching port got a buffer; the fault runs the check on the DEFs as they stand.
