signoff-4: make signoff from a clean checkout
=============================================

This is the run that signs the base revision off. A fresh clone of commit c4c7da3, with
``build/`` linked to an empty folder, ran ``make signoff`` once: every level from its sources to
GDS, the sign-off command whole at every level, then the project's own checks. Before it, the
outlines were frozen. The die and core of each level are now fixed figures in its floorplan
settings, and the floorplan target check holds each level to the outline of RTL freeze, so a
netlist change can no longer move the outline, the pins or the macros. The locked limits were
copied again, with a goal on each level's die area and the top's planned size at 28,000 own
cells.

Steps and times
---------------

Each step stamps its start in the log (times in UTC on 2026-12-20).

======================================================  ========  ========  ==========
Step                                                    Start     End       Duration
======================================================  ========  ========  ==========
Both partitions, synthesis to GDS and abstracts         13:01:24  13:04:11  2 min 47 s
Top, synthesis to GDS (beside the next two)             13:04:11  13:16:43  12 min 32 s
Sign-off of ``exu_slice``                               13:04:11  13:34:06  29 min 55 s
Sign-off of ``exu_shuffle``                             13:04:11  13:35:00  30 min 49 s
Sign-off of ``cabrera_exu``                             13:35:00  15:37:44  2 h 2 min 44 s
Project checks                                          15:37:44  15:39:42  1 min 58 s
======================================================  ========  ========  ==========

The partitions' sign-off runs shared the machine with the top's layout and with each other, so
each took about 30 minutes against 12 alone.

Verdicts
--------

::

  SIGNOFF PASS exu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS exu_shuffle: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cabrera_exu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's workspace, which is why
it is not applicable here. It passes in the working copy (``signoff lock``). Every layout came
out byte for byte as in the working build (the slice's and the shuffle unit's ``6_final.def``
have the same checksums), so the figures equal those of signoff-3 and the ``record`` check found
every main figure within 2% of ``runs/signoff.csv``.

Figures
-------

================================================  ==============  ==============  ==============
Figure (sign-off)                                 exu_slice       exu_shuffle     cabrera_exu
================================================  ==============  ==============  ==============
Setup at SS, func / shift (ps)                    +10.9 / +5748   +11.3 / +5763   +6.7 / +6286
Hold at FF, func / shift (ps)                     +7.2 / +7.2     +9.5 / +9.5     +3.4 / +3.4
Clock latency, skew, port skew (ps)               261, 12, 7      214, 13, 7      467, 28, 16
Cells at synthesis, placed                        24,038, 28,036  17,349, 20,591  27,424, 39,882
Utilization, routed                               54.3%           56.9%           57.6% with the
                                                                                  partitions
Die area (um2), goal at the frozen outline        12,934          6,080           113,376
Power (TT, workload or shuffle run)               75.6 mW         5.4 mW          323.6 mW
Static IR drop                                    0.87%           0.23%           1.30%
Router and DRC violations                         0, 0            0, 0            0, 0
Mutants caught, all / control                     96.7%, 80%      93.3%, 75%      100%, 95%
================================================  ==============  ==============  ==============

The partitions' figures equal signoff-3's. The top's layout is not the one of signoff-3, and its
worst hold at FF moved from +8.8 ps (an AXI4-Lite write-data input) to +3.4 ps, on the
load-return data inputs into slice 3 (``ld_ret_data[463]`` to ``u_slice3/ld_ret_data[79]``, timed
against the slice's fast view). Why the top's layout changed between the two builds was not
traced. The margin is small, and flat timing, which times these paths into the slice's own port
registers, is the closer figure for them.

Frozen outline, seen to fail
----------------------------

With the slice's die and core in its settings widened by one placement step (72.576 um), a
scratch copy rebuilt the floorplan and the target check failed::

  FAIL outline/frozen_die           die {0.0 0.0 72.576 179.28} against {0 0 72.144 179.28} um
  FAIL outline/frozen_core          core {2.16 2.16 70.416 177.12} against {2.16 2.16 69.984 177.12} um

``make checks-faults`` now also grows the shuffle unit's routed die by one step in a copy of its
DEF (``fault-outline``), which fails ``outline/frozen_die`` as it must.

Surviving mutants
-----------------

The sign-off draws the same mutants as in signoff-3 (slice 96.7% of all and 80% of control,
shuffle unit 93.3% and 75%, top 100% and 95%). Since this run the testbench has checkers bound
into the partitions, for the ``ld_ret_done`` reports, the shuffle unit's ``shf_dst`` rows, valid
and pass, and the open and closed edges of every clock gate, and a core reset in mid-shuffle in
every mode. The sign-off bench may not reach inside the design, so these run beside it, in all
twelve runs (``make bench-bound``, in CI). Each survivor below was planted by hand in a copy of
the RTL and the bench run on it:

==================================================================  ==========================================================
Survivor                                                            Result
==================================================================  ==========================================================
Slice 106, ``ld_ret_done_pass`` inverted                            caught: report of bank 2 expected half 1, got half 0
Slice 107, ``oc_valid`` inverted in the root gate's enable          caught: root clock gate open where it must be closed
Shuffle 107, ``dst_pass_q[0]`` stuck at 1                           caught: row of half 0 came out with half 1
Shuffle 101, ``dst_pass_q`` not reset                               caught: valid and half driven after reset with no command
Shuffle 109, reset term inverted in the gate's enable               caught: clock gate closed where it must be open
Shuffle 22 and 100, ``op_valid_q`` taken as 1                       caught: clock gate open where it must be closed
==================================================================  ==========================================================

The rest change nothing that any port or gate shows:

- Shuffle 21 (``op_valid_q`` not reset). The spine's ``op_valid`` is reset by ``core_ready``,
  which falls at the edge at which the unit's reset falls and rises 8 cycles after it, so the
  register loads 0 in both versions at every edge of the reset.
- Shuffle 99 (``|source_valid_q`` dropped from the gate's enable). Source rows arrive 3 edges
  after the last SHFL command that made them, while ``stage_valid`` keeps the gate open, and
  ``source_valid_q`` clears at the next open edge, so it is never the only term that holds the
  gate open.
- Slice 6 (a macro's write enable stuck on with an all-zero thread mask, which writes no bit),
  slice 93 (the index hold register loading on a last command too, whose value is then never
  used) and slice 102 (the shuffle source row loading on every last command, which is read only
  with its valid).

After these changes ``signoff run --only bench,mutants`` at every level passed with the same
figures. The mutant check counts only the sign-off bench, so its figures do not move.

Ten worst setup paths
---------------------

Top, from the sign-off run's timing at SS in func (the partitions as timing views; a start at
``u_sliceN`` is a partition's output port, so the path crosses a partition port)::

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

Slice 0's ``lsu_op_valid`` enables every beat register of the operand queue's shares across the
south strip, which is the known long net of the top (``flow/settings/cabrera_exu.tcl`` keeps slice 0
ahead on the clock for it).

Flat timing of the whole hierarchy (each partition's netlist and SPEF under the top, ``make
flat-timing``) at SS in func::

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

Both views agree on the worst path, slice 0's operand-port valid into the queue's beat enables,
within 0.4 ps. Inside the slices the dot product's accumulate (EX1 to EX2) comes next.

Project checks
--------------

The project's checks failed in this run on flat timing alone, which stopped at its inputs::

  FAIL flat_timing/func/inputs              missing build/cabrera_exu/6_final.spef
  CHECKS FAIL: flat-timing

``make signoff`` built the top to GDS, which does not extract the final SPEF that flat timing
reads. It now builds each level's final timing step too (commit d477f8e). In the same clone, with
that step built on the same layout, ``make checks`` passed whole::

  SCAN PASS exu_slice: 10 chains, 4997 flops, lengths 499 to 500
  SCAN PASS exu_shuffle: 6 chains, 2835 flops, lengths 472 to 473
  SCAN PASS cabrera_exu: 58 chains, 30013 flops, lengths 87 to 646
  RESET PASS cabrera_exu: 24 control signals known after reset
  RESET PASS exu_slice: 3 control signals known after reset
  PASS vt_share/cabrera_exu         SLVT 0.00% of 39882 cells (limit 35%), LVT 5654, RVT 34228, SLVT 0
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 7.1 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 4.9 ps, total 0.0 ps
  PASS flat_timing/shift/hold/fast          worst 4.9 ps, total 0.0 ps
  PASS ir/end_to_end/VDD            cabrera_exu 1.301% + exu_slice 0.852% = 2.154% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.101% + exu_slice 0.870% = 1.971% (limit 2.5%)
  CHECKS PASS

This run is therefore not the one that signs the base revision off: that needs one ``make
signoff`` that passes whole, which was started again from a clean checkout of commit 28ee1e0.
Second run
----------

The second ``make signoff`` ran from a clean checkout of commit 28ee1e0, which has the SPEF step
and the testbench's new checks, on the same layouts (every level rebuilt byte for byte)::

  2026-12-20 15:40:29 UTC make signoff: layout of the partitions
  2026-12-20 15:44:32 UTC make signoff: layout of the top beside sign-off of the partitions
  2026-12-20 16:05:10 UTC make signoff: top layout done
  2026-12-20 16:14:50 UTC make signoff: exu_shuffle sign-off done
  2026-12-20 16:14:50 UTC make signoff: sign-off of the top
  2026-12-20 17:53:02 UTC make signoff: project checks
  2026-12-20 17:56:04 UTC make signoff: end

  SIGNOFF PASS exu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF FAIL exu_shuffle (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL cabrera_exu (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults
  CHECKS PASS

The top failed only its levels check, which reads the partitions' runs of the same ``make
signoff``::

  FAIL  levels       1 of 2 items passed, 0 s
          fail exu_shuffle: .../signoff/exu_shuffle/report.json says FAIL

Every other check of the top passed with the figures of the first run (+6.7 ps setup at SS,
+3.4 ps hold at FF, IR drop 1.30%, mutants 100% and 95%). Its power read 322.1 mW against the
first run's 323.6 mW, within the record's 2%, and the cause of that 0.5% was not traced. The
project's checks all passed, flat
timing included (+7.1 ps setup at SS, +4.9 ps hold at FF in func, +6248 ps and +4.9 ps in shift).
The top's sign-off took 1 h 38 min.

The shuffle unit failed only its record check::

  FAIL  record       35 of 36 items passed, 0 s
          fail power_mw: 3.9873, recorded as 5.438 (within 0.109)

The shuffle unit's power comes from the shuffle run, and the new core resets in mid-shuffle had
been added to the end of that run, which made it 12,028 cycles long instead of 8,454, much of it
in reset and idle. The figure fell with the run's mean activity, not with the design. The resets
now run in the resets run (commit 4d1b0fe), where the specification's reset cases belong, and
the shuffle run is again the sustained shuffle stream whose power the unit is judged by. A whole
sign-off run of the shuffle unit at that commit, on the same layout, then gave::

  PASS  record       36 of 36 items passed, 0 s
  SIGNOFF PASS exu_shuffle: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

So every level has passed the sign-off command on these layouts, but no single ``make signoff``
has yet passed whole, and the base revision is not yet signed off by that rule. The next whole
run also signs off the final revision.
