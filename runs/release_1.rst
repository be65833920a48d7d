release-1: make signoff of both revisions, with the release bars
================================================================

This is the run that signs off both revisions and makes release 1.0. A fresh clone of commit
07eabaf, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: every level of the base and the final revision from its sources to GDS, the final
revision's ECO from the base's floorplan databases included, the sign-off command at every level
with ``--release`` (every check, nothing open), then the project's own checks on both revisions.
The clone stood beside the project's working copy, so the lock check had the locked limits to
compare and passed at every level.

Before it
---------

A release compares every main figure with ``runs/signoff.csv``, which had no rows for the final
top. Its first whole run was therefore made in the working copy with ``--record``, on the layout
that the release later rebuilt byte for byte (commit b1ff2e1, 18:36 to 20:11 UTC; the commits up to
07eabaf change only the make signoff recipe, the integration notes and the record)::

  PASS  drc          3 of 3 items passed, 5092 s
  PASS  routing      5 of 5 items passed, 5678 s
  N/A   record       36 figures were written to runs/signoff.csv
  SIGNOFF PASS cabrera_exu-final: 30 passed; not applicable: antenna, rebuilt, faults, record

Its rows are commit 07eabaf. That run alone took up to 31 GB of the machine's 47 GB (in lvs, about
50 minutes in), and the sign-off command's own process held 14 GB through drc. Two top runs side
by side would therefore have run out of memory, so ``make signoff`` now runs the two tops' sign-off
one after the other, with the final top's layout beside the base top's run and the base's project
checks beside the final top's run (commit a518f29).

Steps and times
---------------

Each step stamps its start in the log (times in UTC on 2026-12-20).

=========================================================  ========  ========  ==========
Step                                                       Start     End       Duration
=========================================================  ========  ========  ==========
Both partitions, synthesis to GDS and abstracts            20:10:42  20:13:33  2 min 51 s
Base top, synthesis to GDS (beside the next four)          20:13:33  20:27:49  14 min 16 s
Final slice, ECO layout from the base's floorplan          20:13:33  20:22:43  9 min 10 s
Sign-off of ``exu_slice-final``                            20:22:43  20:45:35  22 min 52 s
Sign-off of ``exu_slice``                                  20:13:33  20:39:46  26 min 13 s
Sign-off of ``exu_shuffle``                                20:13:33  20:38:57  25 min 24 s
Sign-off of ``cabrera_exu`` (beside the next step)         20:45:35  22:18:55  1 h 33 min 20 s
Final top, ECO layout from the base's floorplan            20:45:35  20:52:39  7 min 4 s
Sign-off of ``cabrera_exu-final`` (beside the next step)   22:18:55  23:49:05  1 h 30 min 10 s
Base project checks and frozen comparison                  22:18:55  22:24:40  5 min 45 s
Final revision project checks                              23:49:05  23:51:48  2 min 43 s
=========================================================  ========  ========  ==========

The whole run took 3 h 41 min 6 s (20:10:42 to 23:51:48), and ``make signoff`` exited 0.

Every layout came out byte for byte as in the working build (the ``6_final.def`` of the slice,
the shuffle unit, the top, the final slice and the final top have the same checksums there).

Verdicts
--------

::

  SIGNOFF PASS exu_shuffle: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS exu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS exu_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cabrera_exu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cabrera_exu-final: 31 passed; not applicable: antenna, rebuilt, faults
  2026-12-20 23:51:48 UTC make signoff: end

Each report says ``"release": true``. The kit has no antenna rules, the partitions read no level
below them, the base has no ``[frozen]`` table, the shuffle unit has no macro, and only the slice
lists a planted fault of its own (``[[fault]]``), which its run caught.

Figures
-------

==========================================  ==============  ==============  ==============  ==============  ==============
Figure (sign-off)                           exu_slice       exu_shuffle     cabrera_exu     exu_slice       cabrera_exu
                                                                                            final           final
==========================================  ==============  ==============  ==============  ==============  ==============
Setup at SS, func / shift (ps)              +10.9 / +5748   +11.3 / +5763   +6.7 / +6286    +10.5 / +5770   +26.6 / +6344
Hold at FF, func and shift (ps)             +7.2            +9.5            +3.4            +7.4            +6.9
Clock latency, skew, port skew (ps)         261, 12, 7      214, 13, 7      467, 28, 16     243, 13, 4      460, 21, 12
Cells at synthesis (own), placed            24,038,         17,349,         27,424,         26,196,         27,854,
                                            28,036          20,591          39,882          30,775          37,211
Utilization, routed                         54.3%           56.9%           57.6%           58.1%           57.5%
Die area (um2), goal at the frozen outline  12,934          6,080           113,376         12,934          113,376
Power (TT, workload or shuffle run, mW)     75.6            5.4             323.6           76.9            328.8
Static IR drop                              0.87%           0.23%           1.30%           0.83%           1.32%
Router and DRC violations                   0, 0            0, 0            0, 0            0, 0            0, 0
Mutants caught, all / control               96.7%, 80%      93.3%, 75%      100%, 95%       96.7%, 85%      100%, 95%
Lines and branches covered                  100%, 100%      100%, 100%      100%, 100%      100%, 100%      100%, 100%
==========================================  ==============  ==============  ==============  ==============  ==============

The top's figures count the partitions as their timing views, and its utilization includes the
partitions. Every figure of the base revision equals signoff-4's, since the layouts are the same,
and the record check found each main figure of all five runs within 2% of ``runs/signoff.csv``.
The final top's worst hold at FF is +6.9 ps and the base top's +3.4 ps (load-return data into
slice 3's port, timed on the slice's fast view). Flat timing puts them at +6.8 and +4.9 ps.

Project checks
--------------

``make checks compare-frozen`` on the base revision, beside the final top's sign-off::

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
  PASS flat_timing/func/hold/fast           worst 4.9 ps, total 0.0 ps
  PASS flat_timing/shift/hold/fast          worst 4.9 ps, total 0.0 ps
  PASS ir/end_to_end/VDD            cabrera_exu 1.301% + exu_slice 0.852% = 2.154% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.101% + exu_slice 0.870% = 1.971% (limit 2.5%)
  CHECKS PASS
  FROZEN PASS exu_slice
  FROZEN PASS exu_shuffle
  FROZEN PASS cabrera_exu

The shortest and longest chains, 87 and 646 flops, are the top's own. No check holds the top's
chains to the planned 500, which the README lists as a weakness.

``make final-checks`` on the final revision, once its top's sign-off had passed::

  SCAN PASS exu_slice: 10 chains, 5471 flops, lengths 547 to 548
  SCAN PASS exu_shuffle: 6 chains, 2835 flops, lengths 472 to 473
  SCAN PASS cabrera_exu: 58 chains, 31943 flops, lengths 87 to 649
  RESET PASS cabrera_exu: 24 control signals known after reset
  RESET PASS exu_slice: 3 control signals known after reset
  PASS vt_share/exu_slice           SLVT 0.00% of 30775 cells (limit 35%), LVT 6349, RVT 24426, SLVT 0
  PASS vt_share/cabrera_exu         SLVT 0.00% of 37211 cells (limit 35%), LVT 6008, RVT 31203, SLVT 0
  TARGETS PASS exu_slice final
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 19.0 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 6.8 ps, total 0.0 ps
  PASS flat_timing/shift/hold/fast          worst 6.8 ps, total 0.0 ps
  PASS ir/end_to_end/VDD            cabrera_exu 1.323% + exu_slice 0.813% = 2.135% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.119% + exu_slice 0.828% = 1.947% (limit 2.5%)
  FINAL CHECKS PASS

Ten worst setup paths
---------------------

Top, base revision, from the sign-off run's timing at SS in func. The sign-off report lists five
paths a group, and its five worst in ``clk`` are the first five below, with the same slacks. The
list of ten comes from signoff-4, on the same layout byte for byte. A start at ``u_sliceN`` is a
partition's output port, so the path crosses a partition port::

      6.7  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[686]
      8.0  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[585]
     15.9  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[555]
     18.3  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[291]
     19.5  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[558]
     21.7  inside   u_core_regs.cycle_count[1] -> u_core_regs.cycle_count[29]
     22.9  crosses  u_slice1/lsu_op_valid -> u_operand_queue.slot_share[1085]
     23.8  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[327]
     24.0  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[290]
     24.2  inside   u_core_regs.issue_count[0] -> u_core_regs.issue_count[29]

Flat timing of the base (each partition's netlist and SPEF under the top) at SS in func, from
this run::

      7.1  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[686]
      8.2  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[585]
     12.9  inside   u_slice1/g_lane[2].u_lane.ex1_addend[3] -> u_slice1/g_lane[2].u_lane.ex2_sum[19]
     12.9  inside   u_slice0/g_lane[2].u_lane.ex1_addend[3] -> u_slice0/g_lane[2].u_lane.ex2_sum[19]
     12.9  inside   u_slice2/g_lane[2].u_lane.ex1_addend[3] -> u_slice2/g_lane[2].u_lane.ex2_sum[19]
     12.9  inside   u_slice3/g_lane[2].u_lane.ex1_addend[3] -> u_slice3/g_lane[2].u_lane.ex2_sum[19]
     16.2  crosses  u_slice0/lsu_op_valid -> u_operand_queue.slot_share[555]
     16.8  inside   u_slice2/g_lane[1].u_lane.ex1_product_sum[26] -> u_slice2/g_lane[1].u_lane.ex2_sum[19]
     16.8  inside   u_slice1/g_lane[1].u_lane.ex1_product_sum[26] -> u_slice1/g_lane[1].u_lane.ex2_sum[19]
     16.8  inside   u_slice3/g_lane[1].u_lane.ex1_product_sum[26] -> u_slice3/g_lane[1].u_lane.ex2_sum[19]

Final top, flat timing at SS in func, from this run::

     19.0  crosses  ld_ret_valid -> u_slice3/ld_ret_valid_q
     22.3  inside   u_core_regs.issue_count[0] -> u_core_regs.issue_count[30]
     22.8  inside   u_slice2/oc_imm[22] -> u_slice2/g_lane[2].u_lane.ex1_addend[9]
     22.8  inside   u_slice0/oc_imm[22] -> u_slice0/g_lane[2].u_lane.ex1_addend[9]
     22.8  inside   u_slice3/oc_imm[22] -> u_slice3/g_lane[2].u_lane.ex1_addend[9]
     22.8  inside   u_slice1/oc_imm[22] -> u_slice1/g_lane[2].u_lane.ex1_addend[9]
     25.7  inside   u_slice1/oc_imm[22] -> u_slice1/g_lane[2].u_lane.ex1_addend[31]
     25.7  inside   u_slice2/oc_imm[22] -> u_slice2/g_lane[2].u_lane.ex1_addend[31]
     25.7  inside   u_slice0/oc_imm[22] -> u_slice0/g_lane[2].u_lane.ex1_addend[31]
     25.7  inside   u_slice3/oc_imm[22] -> u_slice3/g_lane[2].u_lane.ex1_addend[31]

The final top's sign-off puts its worst setup path inside the top (``issue_count[0]`` to
``issue_count[30]``, +26.6 ps) and ``ld_ret_valid`` into slice 3 at +33.6 ps, timed on the slice's
view, where flat timing reads +19.0 ps into the slice's port register. The slice's view is thus
14.6 ps optimistic on that input, and the flat figure, which still passes, is the one to use.
Inside the final slices the worst paths run from the collector's immediate to the lanes' addend
(``oc_imm`` to ``ex1_addend``, +22.8 ps), where the base's were the dot product's accumulate.

What was not run
----------------

- The lock check passed here because the clone stood beside the locked limits. A clone elsewhere
  reads it as not applicable.
- The ten worst setup paths of the base top come from signoff-4's run on the same layout, since
  the sign-off report lists five a group (see above).
- ``make handoff`` ran afterwards in the same clone, in 30 s, and built GDS, LEF, Liberty (SS, TT,
  FF), netlist, SPEF and SDC of every level of both revisions from these layouts. The views were
  read only as far as their sizes. No chip-level integration of them was tried.
- The checkers bound into the partitions (``make bench-bound``) and the compacted interval (``make
  compact-interval``) are not part of ``make signoff``. They ran in CI on a clean checkout of
  07eabaf during this run (``.ci/run`` passed in 1,187 s, with an empty home folder and a bare
  environment).
- ``make checks-faults`` and ``make final-checks-faults`` are not part of ``make signoff``. They
  ran afterwards in the same clone, on this build, and each planted fault failed its check
  (FAULTS PASS, nine faults; FINAL FAULTS PASS, nine faults)::

    PASS fault/scan_broken: FAIL scan/exu_slice/chain3            length - no walking one within 1024 cycles
    PASS fault/reset_credit: FAIL reset/cabrera_exu/ld_ret_ready           unknown 12 cycles after its reset ends
    PASS fault/flat_timing: FAIL flat_timing/func/setup/slow          worst -298.5 ps, total -551793.2 ps
    PASS fault/ir_budget: FAIL ir/end_to_end/VSS            cabrera_exu 1.080% + exu_shuffle 1.460% = 2.540% (limit 2.5%)
- Power and IR figures rest on the macro's typical-only Liberty view and are estimates.
