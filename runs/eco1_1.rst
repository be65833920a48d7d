eco1-1: ECO 1 mapped onto the final top's spares
================================================

ECO 1 adds CONTROL.COMPACT_OFF (``doc/spec.rst``, ECO 1) as a metal-only change of the final top.
``eco/eco1_logic.tcl`` writes the change as gates, ``flow/eco1_pick.tcl`` maps them onto named
spares (``eco/eco1_map.tcl``, committed), and ``flow/eco1.tcl`` applies the map to the final top's
routed database and reroutes the changed nets. Timing figures are the flow's final timing of the
ECO's database on its extracted wires, setup at SS and hold at FF, in ps.

Where the bit acts
------------------

The plan gated the heads' one-pass flag inside the scheduler's pick. The first map put the eight
gates 94 to 130 um from the pick's logic, because the spares near it had gone to the register
logic, and the pick's paths lost 299 ps::

  u_scheduler.staged_writes[0]$_DFFE_PP_/D  required 1281.0  arrival 1580.1  slack -299.1

The pick's paths had 0 to 20 ps in the final top before the change, so no placement of a gate on
them could meet timing in metal alone. The RTL patch and the map now clear the flag of each warp's
head entry instead (``entry[w*180+89]``, its D taken AND ``~COMPACT_OFF``), which the scheduler
reads for the pass count and the written banks alike. Those inputs had 106 to 194 ps of setup slack.
The cost, one more edge before the bit acts and a two-pass issue for ops that sat at a head while
it was set, is in the specification and the review (R29, R32).

Spares near the register block
------------------------------

The AXI4-Lite decode and responses take 30 gates next to ``u_axil_regs``, most of them AND terms.
With two AO22s a cluster and the heads' eight AND gates taking the AO22s of the clusters beside
the issue buffer, the map put the register block's AND gates 95 to 117 um away, and the read path
crossed the control band four times::

  axil_araddr[4] (in)                   1258.3 + port buffer
  spare_13_ao22_1/Y (AO22x1)   slew 312  1666.0
  spare_10_ao22_0/Y (AO22x1)   slew 400  1923.7
  spare_10_ao22_1/Y (AO22x1)   slew 368  2156.8
  u_axil_regs.axil_rdata[0]$_DFFE_PP_/D  slack -179.3

Four changes followed, each from such a report:

* The top's clusters got a third AO22, NAND2 and INV, since its logic is control and its changes
  are AND and OR terms (the final top was laid out again, layout g of ``runs/final_spares_1.rst``).
* The address decode's last AND was folded into the response gates, and bit 0 of the read data
  became one AO22 with both inputs of a pair on the old data (an OR with an AND term).
* The map gives gates at flop inputs with under 250 ps of setup slack the nearest spare first and
  keeps them there, then moves every other gate to the free spare that shortens its wires, weighting
  a driven flop input four times, a pin of the layout twice and a new gate's signal by its fanout.
* A signal of a buffer tree, the core reset, is taken one stage below the root. Taken at the root
  flop's pin, its load slowed the whole reset tree (``u_core_regs.issue_count[25]`` -20.0); taken
  nine buffers down, it arrived 450 ps late at the AXI4-Lite responses.

=============================================  ==============  ==============  ============
Map                                            clk             axi_clk         hold
=============================================  ==============  ==============  ============
gate in the pick, first spares                 -299.1          -1800.5         +8.1
heads cleared, nearest spare in order written  -17.3           -58.4           +7.3
slack order, wires shortened, old clusters     +22.4           -70.4           +6.8
third AO22 in the top's clusters (kept)        +26.0           +43.2           +4.6
=============================================  ==============  ==============  ============

The ECO's report (``build/eco1/cabrera_exu/reports/6_eco1.rpt``) gives 56 spares used, every
changed net with its routed length, the longest 85.1 um, and 0 cells added, removed, moved or
resized. The router left no violation.

Checks before sign-off
----------------------

``make eco1-checks`` targets on the ECO's layout::

  SCAN PASS cabrera_exu: 58 chains, 32045 flops, lengths 87 to 653
  RESET PASS cabrera_exu: 24 control signals known after reset
  PASS vt_share/cabrera_exu         SLVT 0.00% of 37040 cells (limit 35%), LVT 3956, RVT 33084, SLVT 0
  TARGETS PASS cabrera_exu final
  PASS flat_timing/func/setup/slow          worst 26.0 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 4.6 ps, total 0.0 ps
  PASS flat_timing/shift/hold/fast          worst 4.6 ps, total 0.0 ps

The view comparison fails on the same boundary nets as the final revision (``signoff/pending``).
The scan chains are the final top's: the spare flop that holds COMPACT_OFF keeps its place in its
chain, and shift passes through it.

``signoff run signoff/cabrera_exu_eco1.toml --only frozen,structure,equiv,crossings`` on the same
layout::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    4 of 4 items passed

so the ECO's netlist is proved equal to the synthesized patched RTL, register by register.

Surviving mutant
----------------

The whole sign-off run below drew 30 mutants of all logic and 21 of control logic on the ECO's
RTL: 30 caught and 2 equivalent of all, 19 caught, 1 equivalent and 1 survivor of control (100%
and 95%), the same draw result as the final top's. The survivor, 90, inverts
``u_slice1.written_valid`` in the slice's root clock gate enable. The top reads only slice 0's
load-return reports, so at the top's ports the mutant changes only when slice 1's clock runs: its
gate stays open while ``written_valid`` is 0 and closes on the one edge that must pass the
report. The sign-off bench may not reach inside the design, so it cannot see that. The gate
checker bound into the slices can. The mutant was planted by hand in a copy of the ECO's RTL
(``exu_slice`` given a parameter that inverts the term in ``u_slice1`` alone), and the bench with
the bound checkers run on it, ``+test=memory`` and ``+test=workload``::

  BENCH FAIL slice 1 root clock gate open at an edge where it must be closed (cycle 46)
  BENCH FAIL 51 checks failed

Both runs failed on that check. The mutant check's figures count only the sign-off bench, so they
do not move.

Sign-off
--------

``signoff run signoff/cabrera_exu_eco1.toml --record`` on the ECO's layout, 06:59 to 08:36 UTC on
2026-12-21::

  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       9 of 9 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 238 of the die's 1190 windows; --seed draws others
  PASS  routing      5 of 5 items passed
  PASS  levels       2 of 2 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       38 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cabrera_exu-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of that run: setup +25.9 ps at SS and hold +4.6 ps at FF; 28,227 cells at synthesis;
5,376 um2 of standard cells; 328.9 mW (TT, workload run); IR 1.32% VDD and 1.12% VSS; DRC 0 in
238 of 1,190 windows; router violations, opens and shorts 0; compacted interval 1.0 with the bit
clear (goal), and 1.0 and 2.0 with it clear and set. The frozen check found ports, base layers,
pins, pin order, outline and V7 to M9 unchanged against the final top's routed database, with
cells added, removed, resized and moved all 0 and 141 nets rerouted. The equivalence check proved
7,250 registers and 590 outputs of the ECO's netlist equal to the synthesized patched RTL.

``make eco1-ir-budget`` then read the three sign-off reports::

  PASS ir/end_to_end/VDD            cabrera_exu 1.323% + exu_slice 0.846% = 2.168% (limit 2.5%)
  PASS ir/end_to_end/VSS            cabrera_exu 1.119% + exu_slice 0.801% = 1.920% (limit 2.5%)
  IR PASS

Further drc windows
-------------------

The drc check of a top runs the deck on 238 of the die's 1,190 windows, and ``--seed`` draws
others. Two more runs of the drc check alone, with seeds 1 and 2, each with its own ``--out``,
read the same GDS as the whole run above. They ran at low priority in the working copy, beside the
release run of ddd0bbe, on 2026-12-21::

  signoff run signoff/cabrera_exu_eco1.toml --only drc --seed 1 --out build/so/eco1_drc_s1
  PASS  drc          3 of 3 items passed, 6081 s
          note: the deck ran on 238 of the die's 1190 windows; --seed draws others
  SIGNOFF PARTIAL cabrera_exu-eco1 (not signed off): 1 passed; ...

  signoff run signoff/cabrera_exu_eco1.toml --only drc --seed 2 --out build/so/eco1_drc_s2
  PASS  drc          3 of 3 items passed, 5594 s
          note: the deck ran on 238 of the die's 1190 windows; --seed draws others

Both found 0 violations in the rules that are judged, 0 wires, vias or pins of the database
missing from the GDS and 0 cells differing between the GDS and the database. The windows overlap.
We placed each clipped window's GDS on the die's 34 by 35 grid by the centre of its smallest
layer extent (a one-off script with KLayout's Python module, not kept), which counts 238 windows
in the whole run, 100 more in seed 1's and 81 more in seed 2's, so about 419 of the 1,190 windows
(35%) have been checked. The other 771 have not.
