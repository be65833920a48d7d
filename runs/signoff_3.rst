signoff-3: every level with the index shuffle
=============================================

The second review of the plan showed that an index shuffle could only broadcast one thread, since
nothing carried a per-thread index. From commit fbc0803 each thread's source comes from bits 4:0
of its register b, which the slices send on a new 20-bit ``shf_src_index`` port, and the shuffle
unit has 80 more input pins. Every level was rebuilt from its sources on a new machine and the
whole sign-off run at each level in turn, one at a time, with ``--record``.

Lane slice
----------

The slice came out 0.86 um wider (72.14 x 179.28 um) and routed clean. Its first whole run
(``build/signoff/exu_slice`` at commit a9e1946 plus the index change) failed only ``record``, and
only because ``signoff/pending`` still held the slice's record row with nothing failing under it.
With the row removed the second run gave SIGNOFF PASS (commit 2be6572; the layout is the same
through f0c6142)::

  SIGNOFF PASS exu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Shuffle unit
------------

The first layout with the index port failed sign-off on ``routing`` (31 of 34 items), ``drc``,
``lvs`` (198 shorts) and ``electrical`` (slew of 335 ps on ``dst_data_q[2][86]/D``, limit 320 ps).
The detailed router had stopped with 5,050 violations, mostly end-of-line keep-outs on M2 to M5,
and the flow went on to GDS regardless::

  [WARNING DRT-9910] 5050 violations are left after 7 rounds; this layout does not close.

The markers lay between 15 and 35 um from the south edge, and the layout picture showed the cells
packed into the south three quarters of the core with the north quarter empty. Every exchange pin
is on the south edge, so at a target density of 0.62 the placer pulled the crossbar toward them,
and the index port's 80 pins and 80 port registers tipped that region over. Two trial layouts
with targets of 0.55 and 0.52 both routed with no violation; 0.55 kept more setup slack at global
route (+22.2 against +20.3 ps) and was taken (commit 75ba593). Detailed routing now stops the
flow when violations are left (commit 1ab4edb).

The whole run then gave SIGNOFF PASS (commit 1ab4edb)::

  SIGNOFF PASS exu_shuffle: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures
-------

=======================================  ==============  ==============
Figure (sign-off)                        exu_slice       exu_shuffle
=======================================  ==============  ==============
Setup at SS, func / shift (ps)           +10.9 / +5748   +11.3 / +5763
Hold at FF, func / shift (ps)            +7.2 / +7.2     +9.5 / +9.5
Router violations                        0               0 (5,050 before)
Placed cells, cell area (um2)            28,036, 4,150   20,591, 3,062
Utilization, outline (um)                54.3%, 72.14 x  56.9%, 78.19 x
                                         179.28          77.76
Clock latency, skew, port skew (ps)      261, 12, 7      214, 13, 7
Power, static IR drop                    75.6 mW, 0.87%  5.4 mW, 0.23%
Lines, branches covered                  100%, 100%      100%, 100%
Mutants caught, all / control            97%, 80%        93%, 75%
=======================================  ==============  ==============

The slice's power is its workload run's, with 12 mW of it in the eight macros at the
specification's 1.5 mW each. The shuffle unit's is that of the shuffle run.

Surviving mutants
-----------------

Of the slice's survivors, three change nothing that the block does: a write enable that stays on
with an all-zero thread mask (the macro writes no bit), the index hold register loading on a last
command too (its value is then never used), and the shuffle source row loading on every last
command (it is read only with its valid). The fourth inverts ``ld_ret_done_pass``, which the top
does not read. The shuffle unit's survivors are in reset and clock-gate enable terms that the
testbench's resets leave at the same value, and in ``shf_dst_pass``, which the slices do not
read.

Top
---

The top was built on the new partitions' abstracts (commit f0c6142, die 332.21 x 341.28 um). Its
first layout with the index port missed setup at SS by 3.7 ps, on a scan chain's start from the
west pins to slice 3 across the die, which had 450 ps outside in functional mode::

  Startpoint: scan_in[33] (input port clocked by clk)
  Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
  ...
                              -3.7   slack (VIOLATED)

No tester drives a scan input in functional mode, where ``scan_en`` holds the scan pins off, so
the scan inputs now keep 100 ps outside like the scan outputs (commit 90ecdce). The flow then
gave +24.8 ps, and +5.7 ps once the shuffle unit's new layout was in.

The whole run passed every check and failed only on the three rows still in ``signoff/pending``
(IR drop, levels and record), under which nothing failed any more::

  FAIL  ir           2 of 3 items passed, 3922 s
          fail pending/*: nothing fails under the pending row cabrera_exu:ir: remove the row
  SIGNOFF FAIL cabrera_exu (not signed off): 27 passed; failed: ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

The denser M7 to M9 grid brought the top's drop from 8.61% to 1.30% on VDD and 1.10% on VSS,
against its share of 1.5%. With the slice's 0.87% the drop end to end is 2.15%, under 2.5%
(``make ir-budget`` on these reports). The run took 97 minutes, most of it in the layout
checks, whose routing check ended last, after 96 minutes.

============================================  ======================
Figure (sign-off)                             cabrera_exu
============================================  ======================
Setup at SS, func / shift (ps)                +5.9 / +6241
Hold at FF, func / shift (ps)                 +8.8 / +8.8
Clock latency, skew, port skew (ps)           537, 24, 14
Power (TT, workload run, partitions in)       323.6 mW
Static IR drop, VDD / VSS                     1.30% / 1.10%
Own cells at synthesis, placed                27,424, 39,634
Lines, branches covered                       100%, 100%
Mutants caught, all / control                 100%, 95%
============================================  ======================

The project's own checks passed on these layouts: scan shift through every chain (the slice's 10
and the shuffle unit's 6 alone, and all 58 from the top's pins with the partitions' netlists
under it), no control output unknown after reset, 0% SLVT at every
level, the floorplan targets of every level, flat timing of the whole hierarchy (+5.0 ps setup at
SS and +8.6 ps hold at FF in func, +6196 ps and +8.6 ps in shift) and the IR drop end to end.
``make checks-faults`` then planted each check's fault in a copy (a crossed and a broken chain, an
unknown credit and clock gate after reset, an SLVT swap, a wire over the keep-out, a squeezed
clock and drops over their shares), and every one failed its check. With the pending list
emptied, the second whole run of the top (commit e4874d0, same layout) gave the same figures and
passed::

  SIGNOFF PASS cabrera_exu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 111 minutes, again most of it in the layout checks.
