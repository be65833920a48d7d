claim-reset-1: the room claim and the AXI reset synchronizer, laid out and signed off at every level
=====================================================================================================

Two faults of the top stood in every revision up to release 1.1, and both were mended in the RTL
of the base and the final revision and in ECO 1. This record covers the testbench checks that
show them, the new layouts of both tops and of ECO 1, and whole sign-off runs with ``--record``
at every level. The runs were made in a clone of the repository with its own build folder, so
that the working copy could change meanwhile.

The faults
----------

A store never started while loads of other warps kept the operand queue busy. A load's pick
takes two beats of the eight-beat queue and every beat that leaves gives one back, so the free
count climbed to 2, a load took it, and it never reached a store's 4 at a pick. The store's warp
was never eligible and the round robin passed over it. In the testbench's new check (a store of
warp 4 in round 20 among loads of the seven other warps, each load return offered a fixed delay
after its address beat, 100 rounds) the release 1.1 RTL failed with::

  BENCH FAIL store of warp 4 among loads of the other warps (each return at A+1) sent its first
  address beat 1291 cycles after it was taken, bound 64 (cycle 4135)
  BENCH FAIL store of warp 4 among loads of the other warps (each return at A+6) sent its first
  address beat 1291 cycles after it was taken, bound 64 (cycle 5764)

The fix is a claim in the scheduler (``rtl/top/exu_scheduler.sv``, and the same lines in the final
revision's patch). A warp whose head load or store lacks only room, when it is the first in turn
after the last pick among the warps that could go or lack only room, takes the claim at the next
``clk`` edge, and while the claim stands no other warp's load or store is picked. The claim ends
when its op is picked or the warp stops waiting. With the fix the store's first address beat
comes 24 cycles after its transfer at both return delays, in the base, the final revision and
ECO 1. The workload, load and store intervals are unchanged (64.00 MACs per cycle, loads every
2.250 cycles, stores every 5.500).

``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` stayed
high for three ``axi_clk`` edges after ``axi_rst_n`` fell, because the AXI reset went through two
plain flops and the handshake flops cleared one edge later. The new check holds a read and a
write response, or leaves the port idle, and drops ``axi_rst_n`` at four points between clock
edges. Release 1.1's RTL failed eight times, for example::

  BENCH FAIL AXI reset with both responses held, axi_rst_n falling 227 ps after an axi_clk rising
  edge: axil_bvalid axil_rvalid high at 3 of the 18 axi_clk edges with axi_rst_n low, the last at
  edge 3, expected all five low (cycle 10474)

The AXI reset now goes through ``exu_reset_sync``, two of the kit's flops with asynchronous reset
and set. The pin clears the first and sets the second, so the synchronized reset falls with the
pin and rises at the second ``axi_clk`` edge after the pin rises, as before. The five outputs are
gated with it. With the fix none of the five is high at any of the 18 edges in any case. The core
reset keeps its two plain flops.

The two checks run at the end of the ``stall_one_warp`` and ``resets`` runs, because the sign-off
bench takes at most 12 runs and the testbench already had 12.

What the first checks found
---------------------------

The crossings check of the new base top (``--only crossings``) failed::

  FAIL  crossings    3 of 4 items passed, 336 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
          u_axi_reset_sync.stage2 (clk).

The pin reaches the second flop's set input by design. A ``reset`` entry must name two stages or
more (``signoff validate`` refused one with ``stages = 1``), so the entry for ``stage2`` is scheme
``other``, with its reason, at all three tops. The check then passed, 5 of 5, with the note that this entry
was taken on its reason and not verified. The testbench's AXI reset check covers its behaviour.

ECO 1's gate list read the AXI read handshake from ``axil_arready``'s flop, which is now
``read_ready``, and the two response registers are now synthesized with their reset, so their
flops have new names. The list was corrected, ``make eco1-map`` chose spares on the new final top
(56 gates, as before) and the ECO routed without violation.

Layouts
-------

All layouts were made from the committed scripts. The partitions and the final slice came out
byte for byte as the working build's, and so did the DEFs of the three tops.

The flow's final timing of the new layouts (setup at SS, hold at FF, func):

=====================  ==========  =========  ============  ==================================
Level                  Setup (ps)  Hold (ps)  Cells placed  Note
=====================  ==========  =========  ============  ==================================
cabrera_exu            +24.4       +6.3       38,105        synthesis 27,396 own cells
cabrera_exu (final)    +6.4        +7.3       39,399        worst path ``cycle_count[31]``
cabrera_exu (eco1)     +5.8        +7.4       39,399        56 spares joined, map unchanged
=====================  ==========  =========  ============  ==================================

The global router left every top with some gcell edges over their adjusted capacity (5,845
tracks at the base top) and none over their real capacity, and the routed tops had no router
violation.

Sign-off
--------

The partitions ran side by side and the tops one at a time, in the clone, each with
``--record``::

  SIGNOFF PASS exu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS exu_shuffle: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS exu_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cabrera_exu: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cabrera_exu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS cabrera_exu-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Two whole runs failed before these and were repaired:

- The base top's first run (commit c2813ca, 03:13 to 04:12 UTC) failed one check::

    FAIL  faults       0 of 1 items passed, 3 s
            fail late_shuffle_row: the command exited with 2 and did not print 'BENCH FAIL shuffle pass 1 row'

  The planted late shuffle row was caught, but the latency run printed only the first three
  failure lines of its log, and those came from the partition port checkers, which see the late
  row at the same edge (``BENCH FAIL slice 0 shuffle row of warp 0 half 0 came in as valid 0 half
  0``). The latency checker's own line came one cycle later in the log. The run now prints the
  latency checker's failures first (commit b7172c8), ``--only faults`` then passed, and the
  second whole run passed with every other figure as in the first.
- The final top's first run (commit c2813ca) failed electrical and was stopped after lvs::

    FAIL  electrical   11 of 13 items passed, 1228 s
            fail slew/func/SS: 1 pins over; worst rebuffer7698/A 0.3397 ns (at most 0.32)

  The pin is the input of a repair buffer on a long spine net to slice 1 (``op_mask[12]``). The
  flow's own timer read 339.6 ps there, and no stage of the flow repairs slew after routing. The
  final revision's timing ECO (``flow/eco_final.tcl``) now swaps the driver of each pin over its
  slew limit from RVT to LVT, as long as hold stays above its floor (commit 176fe45). It swapped
  ``load_slew2952`` to ``BUFx3_ASAP7_75t_L`` and the pin fell to 310.3 ps. The final slice had no
  violator and came out byte for byte as before, and ECO 1's map came out unchanged.

=====================================  ============  ============  ============  ============  ============  ============
Figure (sign-off)                      exu_slice     exu_shuffle   cabrera_exu   exu_slice     cabrera_exu   cabrera_exu
                                                                                 final         final         eco1
=====================================  ============  ============  ============  ============  ============  ============
Setup at SS, func (ps)                 +10.9         +11.3         +25.1         +17.9         +7.2          +6.6
Setup at SS, shift (ps)                +5748         +5763         +6360         +5758         +6287         +6286
Hold at FF, func and shift (ps)        +7.2          +9.5          +6.3          +9.2          +7.3          +7.5
Clock latency, skew, port skew (ps)    261, 12, 7    214, 13, 7    581, 25, 16   248, 24, 16   456, 16, 8    456, 16, 8
Cells at synthesis, placed             24,038,       17,349,       27,391,       26,196,       28,300,       27,848,
                                       28,036        20,591        38,105        30,618        39,399        39,399
Utilization, routed                    54.3%         56.9%         57.5%         58.2%         57.6%         57.6%
Power (TT, workload or shuffle run)    75.6 mW       5.4 mW        323.6 mW      76.9 mW       328.9 mW      328.9 mW
Static IR drop                         0.87%         0.23%         1.30%         0.85%         1.32%         1.32%
Router and DRC violations              0, 0          0, 0          0, 0          0, 0          0, 0          0, 0
Mutants caught, all / control          96.7%, 80%    93.3%, 75%    100%, 95%     96.7%, 85%    100%, 95%     100%, 95%
Lines and branches covered             100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%
Store's wait in the store check        n/a           n/a           24 cycles     n/a           24 cycles     24 cycles
=====================================  ============  ============  ============  ============  ============  ============

Against release 1.1, the base top gained 18.4 ps of setup and 2.9 ps of hold, and the final top
lost 19.8 ps of setup (its worst path is now the 32-bit cycle counter's carry into
``cycle_count[31]``) and gained 2.7 ps of hold. The partitions' figures equal release 1.1's to
the digits shown. The base top's endpoints under the SDC's exceptions rose from 8 to 12 against its
release 1.1 record, which we take to come from the AXI reset pin's bound now reaching the new
synchronizer's asynchronous inputs and the paths through them. The list of those endpoints was
not read. DRC ran on 36 of the slice's 144
windows, 36 of the shuffle unit's 64 and 238 of each top's 1,190.

Project checks
--------------

``make -k checks compare-frozen`` on the base (at commit c2813ca, beside the final top's first
run), ``make final-checks`` beside ``eco1``'s run, ``make eco1-checks`` after it, and ``make
compare-frozen`` again on the final layouts of commit 176fe45::

  SCAN PASS cabrera_exu: 58 chains, 30017 flops, lengths 87 to 647
  RESET PASS cabrera_exu: 24 control signals known after reset
  PASS flat_timing/func/setup/slow          worst 12.9 ps, total 0.0 ps
  PASS flat_timing/func/hold/fast           worst 6.3 ps, total 0.0 ps
  PASS ir/end_to_end/VDD            cabrera_exu 1.301% + exu_slice 0.852% = 2.153% (limit 2.5%)
  CHECKS PASS
  FROZEN PASS exu_slice
  FROZEN PASS exu_shuffle
  FROZEN PASS cabrera_exu
  SCAN PASS cabrera_exu: 58 chains, 32047 flops, lengths 87 to 653      (final top and eco1)
  FAIL flat_timing/func/views/u_slice2/setup 674 ports, 2 over 3.0 ps, most optimistic scan_out[5] by +5.1 ps (view 260.305, flat 255.195)
  FAIL flat_timing/func/views/u_slice2/hold 674 ports, 1 over 3.0 ps, most optimistic shf_src_data[113] by +4.1 ps (view 118.256, flat 114.14)
  FAIL flat_timing/func/views/u_slice1/hold 674 ports, 2 over 3.0 ps, most optimistic shf_src_data[91] by +3.4 ps (view 87.011, flat 83.604)
  PASS ir/end_to_end/VDD            cabrera_exu 1.323% + exu_slice 0.846% = 2.169% (limit 2.5%)
  FINAL CHECKS FAIL: final-flat-timing
  ECO1 CHECKS FAIL: eco1-flat-timing

Every check of the base passed, the flat timing views among them, which failed on release 1.1's
base layout. On the final top and on ``eco1`` every check passed but the view comparison, which
failed on the three ports above (``eco1`` by the same amounts within 0.1 ps) and stays open in
``signoff/pending``. Flat timing itself passed at both levels (final top +6.4 ps setup and +7.3 ps
hold, ``eco1`` +5.8 and +7.4 ps). The scan chain count rose by 4 flops at the base (30,013 to
30,017), the room claim's register.

What was not run
----------------

- No ``make signoff`` from a clean checkout was run, so this state is not a release. The runs
  were made in a clone whose build folder started from copies of the working build's partitions,
  which the flow's content stamps accepted and partly rebuilt byte for byte.
- The partitions' runs were made at commit 3efa1de, before the store and AXI reset checks joined
  the bench. CI at later commits runs the partitions' bench, coverage and mutants with them.
- The base project checks ran at commit c2813ca, before the latency run's print order changed
  (b7172c8), which they do not read. ``make checks-faults``, ``make bench-bound`` in the clone and
  ``make handoff`` were not run. CI ran bench-bound and the latency run on commit a736aad.
- DRC covered 238 of each top's 1,190 windows, 36 of the slice's 144 and 36 of the shuffle unit's
  64. No further seeds were run.
- The release 1.1 build was gone with the earlier machine, so no layout here was compared with
  release 1.1's by checksum.
