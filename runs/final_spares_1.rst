final-spares-1: spare cells in the final slice and top
=====================================================

The final revision's slice and top were laid out again with spare cells (``flow/spare_cells.tcl``),
from the base's floorplans, on 2026-12-21. The slice met timing in every layout. The top did
not: six layouts of it missed setup before the seventh met timing with its spares, and each is
listed below with what it showed. Every figure is the flow's final timing
(``reports/6_final.rpt``, setup at SS and hold at FF in func, in ps) unless a sign-off run is
named.

What the spares cost
--------------------

The first layouts fixed the spares in place right after the first global placement, before scan
stitching, and let the tree builder balance the spare flops with the registers.

=====================================================  ==============  ==============  =========================================
Layout                                                 Slice           Top             Worst top endpoint
=====================================================  ==============  ==============  =========================================
release-1, no spares                                   +10.5 / +7.5    +22.3 / +6.8    ``u_core_regs.issue_count``
a: spares fixed, spare flops in the tree               +6.9 / +2.1     -23.1 / +6.6    ``u_slice3/ld_ret_valid``
b: slice's free branch sampled without the spares      +14.5 / +3.7    -6.6 / +6.6     ``u_slice3/ld_ret_valid``
c: spare flops hung on the tree after it is built      +10.3 / +4.8    -15.6 / +8.7    ``u_scheduler.operand_free[2]``
c2: clusters added where the logic is dense            +2.3 / +5.7     -55.4 / +5.9    ``u_slice3/ld_ret_valid``
d: spare flops only within 15 um of ungated registers  +15.2 / +5.6    -32.7 / +5.6    ``u_slice3/ld_ret_valid``
no spares in the top (experiment, slice of d)                          +26.2 / +6.4
e: spares stand aside in timing-driven placement       +17.4 / +9.1    -13.6 / +9.2    ``u_slice3/ld_ret_valid`` (the only one)
f: load-return handshake held beside its pins          +17.4 / +9.1    +22.4 / +6.8    ``u_slice3/ld_ret_valid``
g: top clusters with a third AO22, NAND2 and INV       +17.4 / +9.1    +27.0 / +4.6    ``u_core_regs.issue_count[16]``
=====================================================  ==============  ==============  =========================================

Three causes were found and fixed, in this order.

The tree builder balanced each spare flop with the registers. Spares stand where few registers
are, so the slice's tree grew from 251-263 ps (CTS-0901, no spares) to 270-288 ps with 317 leaf
buffers instead of 206, and the top's mean clock arrival, which the port budgets count from, went
from 469 to 488 and later 535 ps. The fix hangs each spare flop on the leaf net of the nearest
register that no clock gate feeds once the tree stands (``flow/spare_clock.tcl``). A first try of
that hung the slice's spare flops up to 59 um from a port register's leaf, which clocked those
registers late at FF (the free branch 6.5 ps after the mean). So a cluster now holds flops only where
an ungated register stands within 15 um, and the slice's spare flops are hung before its free
branch is matched, which then lands -0.7 ps at SS and -1.0 ps at FF from the mean.

The fixed spares moved the level's logic in the timing-driven global placement. With layout d's
slice, the top's clock-tree stage read -100.9 ps with spares and +6.6 ps without, and a placement
of the covering clusters alone already put the control band's issue buffer and scoreboard the
other way round (median x of ``u_issue_buffer.entry*`` 51 um against 31 um without spares). The spares now leave the layout for
that placement, with every connection kept, and return to their sites before legalization. With
that the slice met +17.4 / +9.1 and the top's only miss was one input.

The top's load-return handshake sat far from its pins. A beat's valid is ``ld_ret_valid`` taken
with the ready register, and it fans out to all four slices from the pins in the middle channel.
The placer put that gate (``_29665_``) 100 um up the channel between slices 0 and 1, beside the
load-return queue's logic, and the ready register at x = 73 um against the pins at x = 160 um::

  ld_ret_valid (in)                   915.7
  _29665_/Y (AND2x6_ASAP7_75t_L)     1048.0   at (77.7, 110.4) um
  u_slice3/ld_ret_valid (exu_slice)  1195.5   required 1181.9, slack -13.6

The final flow now holds the gate and the register in the port band within 12 um of the pins
(``flow/eco_start.tcl``), and the path met with the rest of the top at +22.4 ps.

Layout g gave the top's clusters a third AO22, NAND2 and INV, for ECO 1 (``runs/eco1_1.rst``).
It is the layout that was signed off.

The operand queue's regions
---------------------------

The base's ``operand_share_*`` regions, which the scan swap had left empty, were filled after the
swap in layout a's first attempt. Legalization then stopped::

  [ERROR DPL-0036] Detailed placement failed, 455 sites short: fixed cells, blockages and regions
  leave too few where these cells may stand.

and at placement the queue's read pointer missed its head flops by 179.5 ps
(``u_operand_queue.read_slot[1]`` to ``head_share[31]``), against -31.0 ps in release-1's placement
of the final top (``ld_ret_valid`` into slice 3). The final flow leaves the regions out. In
layout g the worst ``lsu_op_valid`` path, from slice 0 into the queue, has 92.9 ps of setup slack
in flat timing (91.7 ps on the slice's view), where release-1's base top had its worst path there
at +6.7 ps.

Spares placed
-------------

From each level's ``reports/3_place_spares.rpt`` in layout g:

=============================  ============================  ============================
Figure                         Slice                         Top
=============================  ============================  ============================
Clusters                       17 (6 for the reach)          22 (15 for the reach)
Clusters without flops         9                             3
Spare cells, tie cells in      322, 1.23% of 26,195 placed   500, 1.80% of 27,852 placed
Farthest cell from a cluster   33.6 um                       37.0 um
Cells no site can reach        0                             18 (one-micron rows beside the
                                                             slices' outer edges), 41.8 um
=============================  ============================  ============================

The top's share is above 1% because its cells lie in a band, a strip and three channels, which
take 15 clusters to cover within 40 um.

Project checks
--------------

``make compare-frozen final-scan-shift final-reset-x final-vt-share final-targets-final
final-flat-timing`` on layout g::

  FROZEN PASS exu_slice
  FROZEN PASS exu_shuffle
  FROZEN PASS cabrera_exu
  SCAN PASS exu_slice: 10 chains, 5487 flops, lengths 548 to 549
  SCAN PASS cabrera_exu: 58 chains, 32045 flops, lengths 87 to 653
  RESET PASS cabrera_exu: 24 control signals known after reset
  TARGETS PASS exu_slice final
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 27.0 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 4.6 ps, total 0.0 ps
  FAIL flat_timing/func/views/u_slice2/setup 674 ports, 2 over 3.0 ps, most optimistic scan_out[6] by +3.8 ps
  FAIL flat_timing/func/views/u_slice2/hold 674 ports, 1 over 3.0 ps, most optimistic shf_src_data[113] by +4.2 ps

The view comparison's misses are the boundary nets listed in ``signoff/pending``. The scan counts
include the spare flops: 16 in the slice and 38 in the top.

Sign-off
--------

``signoff run signoff/exu_slice_final.toml --record`` on layout g's slice::

  SIGNOFF PASS exu_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first such run, at 04:57 UTC, also passed, but its rows in ``runs/signoff.csv`` were lost from
the working copy before they were committed, so the run was made again on the same layout (the
DEF's checksum equal) and its rows are the ones committed.

``signoff run signoff/cabrera_exu_final.toml --record`` on layout g's top, 05:29 to 07:20 UTC::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      5 of 5 items passed
  FAIL  levels       1 of 2 items passed
          fail exu_shuffle: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        4 of 4 items passed
  N/A   record       36 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL cabrera_exu-final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Figures of that run: setup +27.0 ps at SS, hold +4.6 ps at FF, 27,839 cells at synthesis, 37,040
placed, 5,376 um2 of standard cells, 323.4 mW (TT, workload run), IR 1.32%, DRC 0 in 238 of 1,190
windows, mutants 100% and 95%.

The shuffle unit's layout was not laid out again. Its GDS is merged by a rule that follows file
dates. This working copy was checked out at 02:34 UTC, which dated its merge script after the
shuffle unit's GDS of 2026-12-20, so make merged it again at 05:24 UTC from the same DEF, with a
new date in the file's header; the shuffle unit's own sign-off run had judged the earlier file. A whole run of ``signoff/exu_shuffle.toml`` (without
``--record``, since its recorded rows stand) was made on the present file, and then
``signoff run signoff/cabrera_exu_final.toml --only levels`` on the same build:

``signoff run signoff/exu_shuffle.toml``, 07:20 to 07:32 UTC::

  SIGNOFF PASS exu_shuffle: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with its record check passed on all 36 figures (setup +11.3 ps, hold +9.5 ps, 5.44 mW), and then
``--only levels`` at 07:32 UTC::

  PASS  levels       2 of 2 items passed, 59 s

So every check of the final top has passed on layout g, 29 in the whole run and levels in the
second; no single run of it has passed whole. The release run makes that whole run from a clean
checkout.

A clean checkout builds every file from nothing, so this affects only a working copy that kept
an older build.

``make final-ir-budget`` then read the three sign-off reports of layout g::

  PASS ir/end_to_end/VDD            cabrera_exu 1.323% + exu_slice 0.846% = 2.168% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.119% + exu_slice 0.801% = 1.920% (limit 2.5%)
  IR PASS
