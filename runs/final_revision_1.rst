final-revision-1: divergent-warp compaction on the frozen base
==============================================================

The final revision adds divergent-warp compaction as the patches ``eco/rtl.patch`` and
``eco/tb.patch``. The plan (specification, Final revision) went through a design review before the
RTL was written, and its nine findings are R19 to R27 of the review table. ``make final`` applies
the patches to a copy, synthesizes the slice and the top, and starts each from the base's
floorplan database with the outline, rows, pins, macros, taps, keep-out and power grid kept. The
base's stage scripts then place, clock, route and finish the new netlist. The shuffle unit is
reused as built.

Measured result
---------------

The final testbench runs the same compaction case on both revisions (``make compact-interval``),
independent two-source ops (ADD r4 = r5 + r8 and XOR r9 = r3 ^ r14) on compactable masks from all
eight warps::

  final revision: FIGURE compact_issue_interval 1.000
  base revision:  FIGURE compact_issue_interval 2.000

The final slice's sign-off reads the same figure from its bench (``bench_compact_issue_interval``
1.0 against the goal of 0.97 to 1.03).

Size
----

The slice synthesizes to 26,196 cells against the base's 24,038 (+9.0%) and places 30,775 cells,
54.3% of its frozen core at floorplan and 58.1% routed. The top's own logic grows from 27,424 to
27,859 cells, within its ceiling of 28,000. Over the whole block the logic grows by about 7%.

First layout and its timing
---------------------------

The first layout (commit 1b3b7fe) missed setup at SS in the flow's final timing: the slice by
-4.0 ps and the top by -9.5 ps. At the slice every failing path ran from an input port through
hold buffers to its port register::

  Startpoint: op_imm[9] (input port clocked by clk)
  Endpoint: op_imm_q[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       1    5.7   37.7   46.8 1003.5 v input179/Y (BUFx2_ASAP7_75t_R)
       1    0.8   15.5   52.4 1055.8 v hold5480/Y (BUFx4_ASAP7_75t_R)
       1    0.5   14.9   40.8 1096.6 v hold5481/Y (BUFx4_ASAP7_75t_R)
       1    0.6   15.1   40.7 1137.3 v hold5874/Y (BUFx4_ASAP7_75t_R)
                             -4.0   slack (VIOLATED)

The port registers sit on the ungated branch of the slice's tree, which was balanced against the
RVT root gate at SS alone: after routing that branch was +0.9 ps from the mean at SS but +8.1 ps
at FF, and every ps late at FF costs about 2.5 ps of setup at SS in hold buffers. The larger
netlist (5,471 sinks against 4,997) had also made the tree one level deeper (mean latency 289 ps
against 261 ps). The top's one failing endpoint (``u_slice3/ld_ret_valid``) followed from the
slice's larger insertion delay, since the top balances its tree against the slice's views. No
path of the new collector-to-lane logic was among the failing ones.

Fixes, all in the final revision's own files:

- From the clock stage on, the slice's tree takes clusters of 28 (``eco/settings_exu_slice.tcl``),
  which gives eight levels again.
- Before the tree, the slice's clock gates go to LVT, and after it the ungated branch's head is
  trimmed until it meets the mean at both corners (``flow/eco_final_cts.tcl``): +1.1 ps at SS and
  +0.5 ps at FF after routing.
- After the routed repair, a scripted ECO swaps RVT hold padding in front of input-port registers,
  and RVT cells on the worst remaining paths, to LVT, keeping hold at 7 ps or more
  (``flow/eco_final.tcl``). It swapped 12 cells in the slice and none in the top.

========  =======================  ==========  =========
Level     Run                      Setup SS    Hold FF
========  =======================  ==========  =========
Slice     first layout (flow)      -4.0        +3.3
Slice     fixed (flow)             +10.5       +7.5
Slice     fixed (sign-off)         +10.5       +7.4
Top       first layout (flow)      -9.5        +3.9
Top       fixed (flow)             +22.3       +6.8
========  =======================  ==========  =========

With no patch applied, the same ECO start gave the slice +5.5 ps and the top +42.0 ps, against
the base's +12.1 and +6.2 ps, although the floorplan DEFs are byte for byte the base's. The placer
sees some database state that the DEF does not carry. This was not traced further.

Frozen floorplan
----------------

``make compare-frozen`` on the final layouts (the shuffle unit is compared with its own layout,
since it is reused)::

  PASS frozen/exu_slice/outline: 660 items equal
  PASS frozen/exu_slice/pins: 704 items equal
  PASS frozen/exu_slice/macros: 8 items equal
  PASS frozen/exu_slice/taps: 1690 items equal
  PASS frozen/exu_slice/keepout: none in either
  PASS frozen/exu_slice/grid: 35757 items equal
  FROZEN PASS exu_slice
  FROZEN PASS exu_shuffle
  PASS frozen/cabrera_exu/outline: 4356 items equal
  PASS frozen/cabrera_exu/pins: 1414 items equal
  PASS frozen/cabrera_exu/macros: 5 items equal
  PASS frozen/cabrera_exu/taps: 11679 items equal
  PASS frozen/cabrera_exu/keepout: 7 items equal
  PASS frozen/cabrera_exu/grid: 215927 items equal
  FROZEN PASS cabrera_exu

``make faults-frozen`` moves one pin and one macro in a copy of the final slice's DEF, and each
fails the comparison::

  PASS fault/frozen_pin: FAIL frozen/exu_slice/pins/op_valid: M5 (24.000 179.196 24.024 179.280) PLACED in the base, M5 (26.160 ...) PLACED in the final
  PASS fault/frozen_macro: FAIL frozen/exu_slice/macros/g_bank\[0\].u_bank.u_sram0.u_macro: ... at (2.160 131.760) MY FIRM in the base, ... at (2.160 133.920) MY FIRM in the final

Sign-off
--------

The slice's whole run (commit f137b20, ``--record``)::

  PASS  frozen       4 of 4 items passed, 404 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS exu_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +10.5 ps at SS, hold +7.4 ps at FF, shift +5770 ps, clock latency 243 ps with
13 ps of skew and 4 ps of port skew, 76.9 mW, IR drop 0.83%, mutants 96.7% of all and 85% of
control, lines and branches 100%.

Four mutants of the final slice survive its sign-off bench. Three are the base's (6, a macro's
write enable with an all-zero thread mask; 94 and 104, the index hold register and the shuffle
source row loading on more commands than they need), whose reasons stand in the record of
signoff-4. The fourth is new, lane 1's ``active`` stuck at 1, which only holds that lane's clock
gate open. The lane-gate checker bound into the slices, which follows the shifted lanes in the
final testbench, fails on it.

The top's whole run was started beside the base's second ``make signoff`` and stopped after 20
minutes, by which lock, coverage, size, structure, design, bench, equiv, rtl, crossings, placement
and gatesim had passed, because the two top runs together left about 7 GB of the machine's 47 GB
free and the base's run comes first. In its place, a run of the timing, electrical, frozen and goal checks was made::

  PASS  frozen       4 of 4 items passed, 977 s
  PASS  electrical   13 of 13 items passed, 2234 s
  PASS  slack        36 of 36 items passed, 2236 s
  SIGNOFF FAIL cabrera_exu-final (not signed off): 3 passed; failed: goals; not run: ...

Setup at SS is +26.6 ps in func and +6344 ps in shift, and hold at FF +6.9 ps in both modes. The
goals check failed for want of figures that only the checks left out (bench, size) measure, as a
check that can't run must. The final top therefore still needs one whole run.

A second run took the mid-weight checks that the first had not reached (bench, size, mutants,
macros, corners, parasitics, clocks, SDC, constraints, exceptions, goals, levels)::

  PASS  bench        16 of 16 items passed, 471 s
  PASS  mutants      2 of 2 items passed, 1403 s
  PASS  sdc          21 of 21 items passed, 4030 s
  PASS  levels       2 of 2 items passed, 0 s
  ERROR goals        3 of 4 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2; ...
  SIGNOFF FAIL cabrera_exu-final (not signed off): 11 passed; failed: goals; not run: ...

The goal on the compacted interval passed (1.0), and the die-area goal could not be judged
because the placement check, which measures the die, was left out of this run. Between the
stopped whole run and these two, every check of the final top has passed once except drc,
routing, antenna, lvs, grid, power, ir and record, which only a whole run will judge.
Its mutants were 100% of all and 95% of control. The one survivor, 90, inverts
``u_slice1.written_valid`` in the slice's root-gate enable, the same kind of fault as the slice's
107, which the root-gate checker bound into the slices catches. It was not planted by hand in the
final revision.

Project checks
--------------

``make final-checks`` on these layouts passed scan shift through every chain (the final slice's
10 chains of 547 to 548 flops, the shuffle unit's 6 and all 58 from the top's pins), reset from an
unknown state on the final RTL and the final slice's netlist, 0% SLVT, the floorplan targets of
the slice and the top, and flat timing (func: +19.0 ps setup at SS, +6.8 ps hold at FF; shift:
+6297 ps and +6.8 ps). The worst flat setup path crosses a partition port
(``ld_ret_valid`` to ``u_slice3/ld_ret_valid_q``). The IR budget stood failed while the top's
sign-off report did not exist, as a check that can't run must. ``make final-checks-faults``
planted each check's fault in the final build, and every one failed its check.
