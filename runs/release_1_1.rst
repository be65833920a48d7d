release-1.1: make signoff of the base, the final revision with spares and eco1, with the release bars
=======================================================================================================

This is the run that makes release 1.1. A fresh clone of commit 4d9c3d1, with ``build/`` linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release`` once: every level of the base and
of the final revision with its spare cells from its sources to GDS, ECO 1 on the final top's
routed database, the sign-off command at every level of every revision with ``--release`` (every
check, nothing open), and the project's own checks on all three revisions. The clone stood beside
the project's working copy, so the lock check had the locked limits to compare.

An earlier release run, from a clean checkout of ddd0bbe, was cut off during ``eco1``'s sign-off
when the machine was replaced, and its build and logs were lost with it. Commit 4d9c3d1 differs
from ddd0bbe only in the ``-k`` of the base checks step (see Project checks) and in documents, so
the run was started again from it.

Before it
---------

A release compares every main figure with ``runs/signoff.csv``. The rows of the re-laid final
levels and of ``cabrera_exu-eco1`` came from whole runs with ``--record`` in the working copy
(``runs/final_spares_1.rst``, ``runs/eco1_1.rst``). The working build of those runs went with the
old machine, so this run's layouts could not be compared with it by checksum. Every figure of the
final slice and of ``eco1`` below equals its record to the digits that both print, and so does
every figure of the final top but its power (see Figures).

Steps and times
---------------

Each step stamps its start in the log (times in UTC on 2026-12-21). A CI run of the same commit
(``.ci/run`` with an empty home folder, at low priority) ran beside the first 50 minutes and
passed in 2,963 s.

=========================================================  ========  ========  ===============
Step                                                       Start     End       Duration
=========================================================  ========  ========  ===============
Both partitions, synthesis to GDS and abstracts            14:08:44  14:12:14  3 min 30 s
Base top, synthesis to GDS (beside the next four)          14:12:14  14:26:58  14 min 44 s
Final slice with spares, layout from the base's floorplan  14:12:14  14:21:41  9 min 27 s
Sign-off of ``exu_slice-final``                            14:21:41  14:47:22  25 min 41 s
Sign-off of ``exu_slice``                                  14:12:14  14:41:07  28 min 53 s
Sign-off of ``exu_shuffle``                                14:12:14  14:42:28  30 min 14 s
Sign-off of ``cabrera_exu`` (beside the next step)         14:47:22  16:26:46  1 h 39 min 24 s
Final top with spares, layout from the base's floorplan    14:47:22  14:56:02  8 min 40 s
Sign-off of ``cabrera_exu-final`` (beside the next two)    16:26:46  17:58:28  1 h 31 min 42 s
Base project checks and frozen comparison                  16:26:46  16:32:08  5 min 22 s
ECO 1, synthesis of the patched RTL, ECO, timing and GDS   16:26:46  16:30:15  3 min 29 s
Sign-off of ``cabrera_exu-eco1`` (beside the next step)    17:58:28  19:20:28  1 h 22 min 0 s
Final revision project checks                              17:58:28  18:01:54  3 min 26 s
ECO 1 project checks                                       19:20:28  19:23:21  2 min 53 s
=========================================================  ========  ========  ===============

The whole run took 5 h 14 min 37 s, from 14:08:44 to 19:23:21. ``make signoff`` then ended with
an error (make's exit status 2), which came from the project's flat timing check alone (see
Project checks): every sign-off run passed.

Verdicts
--------

::

  SIGNOFF PASS exu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS exu_shuffle: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS exu_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cabrera_exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cabrera_exu-final: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cabrera_exu-eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each report says ``"release": true``. The kit has no antenna rules, the partitions read no level
below them, the base has no ``[frozen]`` table, the shuffle unit has no macro, and only the slice
lists a planted fault of its own, which its run caught.

Figures
-------

============================================  ==============  ==============  ==============  ==============  ==============  ==============
Figure (sign-off)                             exu_slice       exu_shuffle     cabrera_exu     exu_slice       cabrera_exu     cabrera_exu
                                                                                              final           final           eco1
============================================  ==============  ==============  ==============  ==============  ==============  ==============
Setup at SS, func / shift (ps)                +10.9 / +5748   +11.3 / +5763   +6.7 / +6286    +17.9 / +5758   +27.0 / +6352   +25.9 / +6352
Hold at FF, func and shift (ps)               +7.2            +9.5            +3.4            +9.2            +4.6            +4.6
Clock latency, skew, port skew (ps)           261, 12, 7      214, 13, 7      467, 28, 16     248, 24, 16     467, 33, 11     468, 33, 11
Cells at synthesis (own), placed              24,038,         17,349,         27,424,         26,196,         27,854,         28,227,
                                              28,036          20,591          39,882          30,618          37,040          37,040
Utilization, routed                           54.3%           56.9%           57.6%           58.2%           57.5%           57.5%
Die area (um2), goal at the frozen outline    12,934          6,080           113,376         12,934          113,376         113,376
Power (TT, workload or shuffle run, mW)       75.6            5.4             323.6           76.9            328.9           328.9
Static IR drop                                0.87%           0.23%           1.30%           0.85%           1.32%           1.32%
Router and DRC violations                     0, 0            0, 0            0, 0            0, 0            0, 0            0, 0
Mutants caught, all / control                 96.7%, 80%      93.3%, 75%      100%, 95%       96.7%, 85%      100%, 95%       100%, 95%
Lines and branches covered                    100%, 100%      100%, 100%      100%, 100%      100%, 100%      100%, 100%      100%, 100%
Compacted issue interval                      n/a             n/a             n/a             1.0             1.0             1.0
============================================  ==============  ==============  ==============  ==============  ==============  ==============

The top's figures count the partitions as their timing views, and its utilization includes the
partitions. Every figure of the base equals release 1.0's, and the record check found each main
figure of all six runs within 2% of ``runs/signoff.csv``. The final top's record run read 323.4 mW,
because its shuffle unit's own run had judged an earlier copy of the shuffle GDS and its 5.4 mW
was left out (``runs/final_spares_1.rst``). Here every partition's run judged the present GDS, so
the final top reads 328.9 mW, the figure that ``eco1``'s record run also read.

Project checks
--------------

``make -k checks compare-frozen`` on the base, beside the final top's sign-off::

  SCAN PASS exu_slice: 10 chains, 4997 flops, lengths 499 to 500
  SCAN PASS exu_shuffle: 6 chains, 2835 flops, lengths 472 to 473
  SCAN PASS cabrera_exu: 58 chains, 30013 flops, lengths 87 to 646
  RESET PASS cabrera_exu: 24 control signals known after reset
  RESET PASS exu_slice: 3 control signals known after reset
  PASS vt_share/cabrera_exu         SLVT 0.00% of 39882 cells (limit 35%), LVT 5654, RVT 34228, SLVT 0
  TARGETS PASS exu_slice final
  TARGETS PASS exu_shuffle final
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 7.1 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 4.3 ps, total 0.0 ps
  FAIL flat_timing/func/views/u_slice1/hold 673 ports, 2 over 3.0 ps, most optimistic shf_src_data[91] by +3.4 ps (view 84.616, flat 81.258)
  FAIL flat_timing/func/views/u_slice2/hold 673 ports, 3 over 3.0 ps, most optimistic shf_src_data[113] by +4.2 ps (view 111.622, flat 107.381)
  FAIL flat_timing/func/views/u_shuffle/hold 1146 ports, 5 over 3.0 ps, most optimistic shf_src2_data[113] by +4.2 ps (view 111.622, flat 107.381)
  PASS ir/end_to_end/VDD            cabrera_exu 1.301% + exu_slice 0.852% = 2.154% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.101% + exu_slice 0.870% = 1.971% (limit 2.5%)
  CHECKS FAIL: flat-timing
  FROZEN PASS exu_shuffle
  FROZEN PASS exu_slice
  FROZEN PASS cabrera_exu

Every other view comparison passed, and in shift mode the same three failed with the same
figures. The failures are the open item of ``signoff/pending`` (``flat_timing_views``): the
partitions' views are up to 4.2 ps optimistic for hold on two long exchange nets, each with at
least 81 ps of slack. Flat hold reads 4.3 ps where release 1.0 read 4.9 ps, because the check now
takes its clock reference as sign-off does (``doc/design_review.rst``). With ``-k`` the frozen
comparison ran at every level although the flat check had failed, and the final revision's
outlines, pins, macros, taps, keep-out and power grid equal the base's at all three.

``make final-checks`` on the final revision with spares, beside ``eco1``'s sign-off::

  SCAN PASS exu_slice: 10 chains, 5487 flops, lengths 548 to 549
  SCAN PASS exu_shuffle: 6 chains, 2835 flops, lengths 472 to 473
  SCAN PASS cabrera_exu: 58 chains, 32045 flops, lengths 87 to 653
  RESET PASS exu_slice: 3 control signals known after reset
  RESET PASS cabrera_exu: 24 control signals known after reset
  PASS vt_share/exu_slice           SLVT 0.00% of 30618 cells (limit 35%), LVT 7476, RVT 23142, SLVT 0
  PASS vt_share/cabrera_exu         SLVT 0.00% of 37040 cells (limit 35%), LVT 3956, RVT 33084, SLVT 0
  TARGETS PASS exu_slice final
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 27.0 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 4.6 ps, total 0.0 ps
  FAIL flat_timing/func/views/u_slice1/hold 674 ports, 2 over 3.0 ps, most optimistic shf_src_data[91] by +3.4 ps (view 91.854, flat 88.471)
  FAIL flat_timing/func/views/u_slice2/setup 674 ports, 2 over 3.0 ps, most optimistic scan_out[6] by +3.8 ps (view 279.452, flat 275.676)
  FAIL flat_timing/func/views/u_slice2/hold 674 ports, 1 over 3.0 ps, most optimistic shf_src_data[113] by +4.2 ps (view 118.77, flat 114.563)
  FAIL flat_timing/func/views/u_shuffle/hold 1146 ports, 3 over 3.0 ps, most optimistic shf_src2_data[113] by +4.2 ps (view 118.77, flat 114.563)
  PASS ir/end_to_end/VDD            cabrera_exu 1.323% + exu_slice 0.846% = 2.168% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.119% + exu_slice 0.801% = 1.920% (limit 2.5%)
  FINAL CHECKS FAIL: final-flat-timing

The scan shift check counts the spare flops in the chains: 5,487 flops in the final slice against
5,471 in release 1.0's, and 32,045 at the top against 31,943. The view comparison fails as in the
base, on the same exchange nets and on ``scan_out[6]`` (+3.8 ps optimistic for setup, with 275.7
ps of slack), shift mode likewise. Every other check passed.

``make eco1-checks`` on ``eco1``'s layout, after its sign-off::

  SCAN PASS cabrera_exu: 58 chains, 32045 flops, lengths 87 to 653
  RESET PASS cabrera_exu: 24 control signals known after reset
  PASS vt_share/cabrera_exu         SLVT 0.00% of 37040 cells (limit 35%), LVT 3956, RVT 33084, SLVT 0
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 26.0 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 4.6 ps, total 0.0 ps
  FAIL flat_timing/func/views/u_slice1/hold 674 ports, 2 over 3.0 ps, most optimistic shf_src_data[91] by +3.4 ps (view 91.854, flat 88.471)
  FAIL flat_timing/func/views/u_slice2/setup 674 ports, 2 over 3.0 ps, most optimistic scan_out[6] by +3.8 ps (view 279.511, flat 275.734)
  FAIL flat_timing/func/views/u_slice2/hold 674 ports, 1 over 3.0 ps, most optimistic shf_src_data[113] by +4.2 ps (view 118.77, flat 114.563)
  FAIL flat_timing/func/views/u_shuffle/hold 1146 ports, 3 over 3.0 ps, most optimistic shf_src2_data[113] by +4.2 ps (view 118.77, flat 114.563)
  PASS ir/end_to_end/VDD            cabrera_exu 1.323% + exu_slice 0.846% = 2.168% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.119% + exu_slice 0.801% = 1.920% (limit 2.5%)
  ECO1 CHECKS FAIL: eco1-flat-timing

The scan chains pass through the spare flop that holds COMPACT_OFF. The view comparison fails on
the same ports and by the same amounts as in the final revision, shift mode likewise, and every
other check passed. ``eco1``'s sign-off figures show 0 cells added, removed, moved or resized and
141 nets rerouted, as in its record run, and its frozen check passed against the final top.


What was not run
----------------

- The lock check passed here because the clone stood beside the locked limits. A clone elsewhere
  reads it as not applicable.
- The checkers bound into the partitions (``make bench-bound``), the compacted interval (``make
  compact-interval``), ECO 1's bench (``make eco1-bench``) and the planted faults of the project's
  checks (``make checks-faults``, ``make final-checks-faults``) are not part of ``make signoff``
  and were not run in this clone. CI runs the benches on every landing.
- ``make handoff`` was not run in this clone.
- Power and IR figures rest on the macro's typical-only Liberty view and are estimates.
