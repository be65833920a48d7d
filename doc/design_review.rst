=========================
Cabrera-EXU design review
=========================

The plan was reviewed in one round before any design work, by three reviewers
who had no part in it and were given only the requirements and the plan. Each
hunted one kind of failure (ordinary operation, limits with errors and mode
changes, or the budgets), worked concrete cases through the plan step by step
and reported only faults shown by a failing case. The plan was then fixed as
the table states.

The last column names the test or run that covers each finding and what it
showed where it has been run. The testbench results are those of the sign-off
bench in signoff-3, in which every run passed.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Warp 2 issues ``ld r5, [r1]``, then ``add r5, r6, r7``, whose sources are
       clear. The load returns 150 cycles later and overwrites the add's result.
       Two loads to one register fail the same way.
     - High
     - An op starts only when its sources and its destination are clear.
     - The hazards run, which passes
   * - R2
     - With every partition port registered, pass 1 reached the shuffle's
       source registers at RD+4, so the last write slipped to RD+8 and the
       spare spine stage broke the 8-cycle bound. Write slots were reserved one
       cycle early.
     - High
     - The slice loads its ``shf_src`` register straight from the bank outputs,
       so the last write is at RD+7, and reservations follow the schedule
       register by register.
     - The shuffle latency checker, bound into every slice and run by ``make
       bench-shuffle-latency`` beside the sign-off bench, which may not reach
       inside the design. At every slice's ports it requires each pass-1 row 7
       edges after the pass-0 command (bank write at RD+7) and fails beyond
       RD+8. It passes, and so does the shuffle run. In slice-place-1 the
       bank-to-north-edge path met one cycle with at least 299 ps to spare
       (an estimate on the macro's typical view).
   * - R3
     - A store's four beats leave in cycles 4 to 7. The LSU drops ready in cycle
       5, the next op already owns the collector in cycle 6, and the last beat
       is lost.
     - High
     - An output queue in the top's south strip, popped directly by
       ``lsu_op_ready``. Memory ops issue only when it has room for all their
       beats. It is built as a head register with seven storage slots behind
       it, so ``lsu_op_ready`` loads only the head.
     - The memory run, which passes
   * - R4
     - Warp 5's load misses for 200 cycles and its next two ops fill its
       buffer. A single registered ready must then fall for every warp, and the
       lanes idle for about 170 cycles.
     - High
     - ``issue_ready[7:0]``, one flop per warp.
     - The stall_one_warp run, which passes. While one warp stalls, the others
       issue 0.5 ops per cycle, the full rate.
   * - R5
     - Clock gates opened only on ``scan_en``, so gated flops saw no edge in
       reset and came out unknown. The top's ready flops also left reset before
       the partitions, so a load-return beat could enter a slice still in reset.
     - Medium
     - Reset opens every clock gate, and a sequencer releases the partitions
       first and the top's ports 8 cycles later. STATUS.core_ready shows the
       core's state.
     - The four-state reset simulation, and the resets run, which passes
   * - R6
     - In the final revision a compacted warp reads both halves of each source
       in one cycle. Sources r0 and r2 need banks 0, 2, 2 and 0, so the op takes
       two cycles, and a three-source dot product needs six rows from four
       banks.
     - Medium
     - Compaction only for ops with at most two sources an odd distance apart.
       Others keep two passes, decided before issue.
     - The compaction cases of the final revision's masks run. ADD of r5 and r8
       takes 1.000 cycle an op, SUB r9 = r4 - r6 and the dot products 2.000, and
       every op takes 2.000 on the base RTL. The final top's sign-off reads
       1.0 cycle from the same case (release-1)
   * - R7
     - Shuffle A forms its second pass at RD+5 from its 32 sources while shuffle
       B, started two cycles later, loads its first pass into the same registers
       at RD+4.
     - Low
     - The shuffle's source stage holds two sets of 32 sources, used in turn.
     - The shuffle run, which passes with a shuffle every 2 cycles
   * - R8
     - At 260 x 300 um the keep-out's bottom is at 185 um and the slices' top at
       about 177 um. The 8 um slot holds about 300 tracks, and slice 3's
       exchange alone needs 256.
     - Low
     - A corridor at least 15 um tall between the slices and the keep-out. The
       first top placement decides between it and the route above the keep-out.
     - The top's first global route. In top-place-1 all 260 of slice 3's
       exchange wires took the corridor under the keep-out and none the way
       above it.

Findings on the refined design
==============================

We then worked the same kinds of cases through the refined micro-architecture
(cycle timing by edge, the load-return queues, the AXI4-Lite behaviour and the
floorplan sizes) and found four more faults, each shown by a failing case. The
Cabrera-EXU specification and interface specification state the fixes.

.. list-table:: Findings on the refined design
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R9
     - Load returns for r4 and r5 of warp 0, half 0 (banks 0 and 1) are accepted
       at edges A and A+1. A pass-1 write of r2 of warp 0 takes bank 0 at A+3,
       so both queue heads are free at A+4. If a slice writes both, the single
       ``ld_ret_done`` port reports only one. The other destination never
       clears and its credit never returns, so the warp hangs, and after four
       such losses ``ld_ret_ready`` stays low.
     - High
     - A slice writes at most one load-return entry per edge, chosen in turn
       among the banks whose write port is free, so every write has its report.
     - The memory run, with back-to-back load returns to different banks
       during lane-op traffic, which passes
   * - R10
     - A write to WARP_ENABLE is accepted and ``axil_bvalid`` rises with OKAY.
       The master holds ``axil_bready`` low, as it may, and ``rst_n`` falls. A
       rule that every accepted transfer completes with SLVERR when the core
       enters reset would change ``axil_bresp`` while ``axil_bvalid`` is high,
       which the protocol forbids. No slave can meet both, because the
       master decides how long ready stays low.
     - Medium
     - The response is decided at the handshake edge from STATUS.core_ready and
       never changes once presented. The reset then returns the register to
       its reset value.
     - The resets run, with a core reset while a response is held, which
       passes
   * - R11
     - In the final revision, warps 0, 2, 4 and 6 stream compacted ADDs with
       mask 0x33333333 into registers that map both halves to banks 0 and 2
       (r0, r4 and up for warps 0 and 4, r2, r6 and up for warps 2 and 6).
       With 32 such destinations one op starts every cycle, and banks 0 and 2
       are written at every edge. A load return for r3 of warp 1, half 0, waits
       as long as the stream lasts, and once bank 0's credits are gone
       ``ld_ret_ready`` stays low for every warp.
     - Medium
     - The final revision holds an op's first command for one cycle when the
       commands loaded at the two edges before it both write one of its banks,
       whether or not load returns wait, so every bank's write port is free at
       least once in any three edges.
     - The masks run's load-return case, in which loads of the odd warps
       return to banks 0 and 2 under the even warps' compacted ops into them,
       which passes. A checker at every slice's ``op_`` port fails on a bank
       written at three consecutive edges, and did so with the hold removed
   * - R12
     - The first-cut die of 260 x 315 um puts the keep-out's bottom at 195 um.
       The south strip's operand queue and load-return register are about 2,700
       scan flops, a strip of at least 6 um at 60%, so the slices' top is at
       181 um or more and the corridor is under 14 um, short of 15 um. The
       partitions' 2.16 um margins shorten it further.
     - Low
     - Die height derived from the corridor rule with the south strip and the
       margins. As built the die is 332.21 x 341.28 um (aspect 1.03) and the
       corridor 15.96 um tall.
     - The top's floorplan report and first global route (top-place-1)

Review of the later changes
===========================

Four changes to the plan's architecture came out of the first layouts: the load-return beat goes
from the pins straight to the slices, the operand queue became a head register with storage slots
behind it, the slice writes a shuffle row only when it is marked valid, and the slices' pins moved
to M5 with the top's handshake pins in the channel between slices 1 and 2. A reviewer with no part
in them worked concrete cases through the changes, with the requirements, the plan and the
specification, and found three faults. The credits under every beat on one bank, the queue's order
under random ``lsu_op_ready``, the shuffle row's valid and the mirrored pins on the top's tracks
were found sound.

.. list-table:: Findings on the later changes
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - The keep-out stood at 0.67 H, which on a 332.64 um die puts its centre 1.1 um north of a
       third of the height from the north edge, where the GPU's sensor grid places it. A strip of
       20 x 1.1 um of the sensor's area was open to cells and wires. At exactly two thirds of that
       die the corridor under the keep-out is 14.52 um, short of 15 um.
     - High
     - The centre is at exactly two thirds of the height, and the height follows from the
       corridor rule (at least 333.36 um).
     - The floorplan target check, which now holds the centre at two thirds
   * - R14
     - With four beats of room, counted from a memory op's pick until its beats are popped (about
       9 cycles for a load and 11 for a store), independent loads issued every 4.5 cycles and
       stores every 11, against 2 and 4 on the operand port.
     - Medium
     - The queue holds eight beats. Loads then issue every 2.25 cycles and stores every 5.5.
       Stores at the port's 4 cycles would need about 11 beats, some 1,600 more flops in the south
       strip, which we did not spend.
     - The memory run, which measures both intervals (``load_interval_cycles`` 2.25,
       ``store_interval_cycles`` 5.5) and fails on the four-beat queue
   * - R15
     - Slice 0's valid enabled every entry of all four shares of the operand queue, so its net ran
       across the die although each slice sends an identical valid, and slice 0's load-return
       inputs from the middle channel had 17 ps less than their budget.
     - Low
     - Each share's entries load on their own slice's valid.
     - The top's placed and routed timing

Second review of the plan
=========================

A second reviewer read the requirements and the plan, without running anything, and sent three
cases. We wrote a directed test for each and ran it on the design as it stood. Two held already,
because the specification had settled them. The third was a real fault and changed the partition
ports.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R16
     - Warp 0 loads r5 with every thread active. Pass 1 hits in the L1 and returns first, pass 0
       misses. A single pending bit that clears on pass 1 lets a dependent add read a stale r5 in
       16 threads. With threads 4 to 7 of every slice inactive, a scoreboard that waits for both
       halves hangs if the LSU sends no beat for the empty half.
     - High
     - Already handled. The interface specification requires exactly two beats per load, one per
       half, in either order and also for a half with no active thread, and the scoreboard clears
       the destination only when slice 0 has reported both halves written.
     - The memory run, with a pass-1 beat returned about 300 cycles before its pass-0 beat
       under a dependent add, and with empty pass-1 beats for mask 0x0F0F0F0F, which passes.
       A scoreboard that clears on the first half fails it
   * - R17
     - Warp 0's load to r5 misses and ``rst_n`` pulses. An LSU that keeps its beats returns them
       after the reset, where they match a new load to r5 of warp 0 and write the old data.
       A reset in the middle of a store leaves the LSU with half a store.
     - Medium
     - Already handled. The interface specification requires the LSU to be reset with the core,
       so that it discards outstanding returns and partial operand sequences.
     - The resets run, with returns held past a core reset and a reset between a store's
       operand beats, under an LSU model that discards them as required, which passes. An LSU
       model that keeps them fails it
   * - R18
     - An index shuffle lets each thread name its own source, which takes 5 index bits per
       thread. The op's immediate and the 128-bit ``shf_src_`` row carry none, so the plan's
       shuffle unit could only apply one index to the whole warp, which is a broadcast.
     - High
     - In index mode each thread's source comes from bits 4:0 of its register b, read with
       register a. The slices send them on a new 20-bit ``shf_src_index`` port beside the row,
       and the shuffle unit forms each pass's crossbar selects from them at the stage where the
       other modes form theirs, so the latency is unchanged. An index shuffle with a and b in one
       bank group reads b of both passes first.
     - The shuffle run, with random per-thread indices, reversal and broadcast at every width,
       and the random runs, which pass. The conflicts run measures an index shuffle every 2
       cycles, or every 4 with a and b in one bank group

Review of the final revision's plan
===================================

A reviewer with no part in the plan of the final revision read it against the
requirements, the architecture plan and the base specification, and checked
the mask counts, the write-port rule and the issue interval with small
scripts. The review found nine faults, and the Final revision sections of the
specification and the interface specification now state the fixes. It also
found the lane grouping, the shift back, the collector alternation, the write
latency, the load-return lockstep and the frozen ports sound.

The runs named below are those of the final revision's testbench in Verilator,
on the patched RTL and, with ``+revision=base``, on the base RTL, and the
runs of the final revision's layout where they apply.

.. list-table:: Findings on the final revision's plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R19
     - The plan picked "in the cycle of the previous op's first command". Traced
       by edge, op A is staged at ``I-1`` and sends its only command at ``I``. A
       pick made in the cycle that starts at ``I`` loads B into the staged
       register at ``I+1``, so B's command loads at ``I+2``, and compacted ops
       still start every 2 cycles.
     - High
     - The pick is stated by edge. The staged register loads at the edge at which
       the staged op's first command loads the command register, which for a
       compacted op is also its last, and never while the staged op is held.
       Both conditions come from registers, so the pick enable stays short.
     - The masks run's interval measure, ``compact_issue_interval`` 1.000
       cycle (2.000 on the base RTL). In the masks run the checker at the
       slices' ``op_`` ports saw 4,738 compacted commands right after another
   * - R20
     - One sentence kept "the banks written by its last two commands", a history
       that moves only when a command is sent. Warps 0, 2 and 4 compacting into
       r4 write banks 0 and 2 at ``c`` and ``c+1``, and the third op is held at
       ``c+2``. No command goes out at ``c+2``, so the history still holds banks
       0 and 2 twice, and the op is held at every later cycle.
     - Medium
     - Two masks hold the banks written at the last two edges and shift at every
       edge, with an empty mask for an edge without a writing command. The held
       op starts at the next edge.
     - The masks run's hold case. With warps 0, 2 and 4 into r4 and a load
       of warp 6 behind them, the load's first operand beat comes 13 cycles after
       the enable, against 12 with warp 4's op into r7, so warp 4 starts exactly
       one cycle late and the load in the cycle after. With warp 0's op in two
       passes the beat comes at 14 against 13. The base RTL shows no difference,
       and the watchdog ends the run if an op never starts
   * - R21
     - The interval measure named sources and masks but no destination. With
       ADD r4 = r5 + r8 and XOR r4 = r3 ^ r14 each warp waits 11 cycles for its
       own r4, which gives 1.375 cycles an op and fails "1 within 3%" on a
       correct design.
     - Medium
     - The measure names the destinations and the order. Each of the eight warps
       alternates ADD r4 = r5 + r8 (mask 0x0F0F0F0F) and XOR r9 = r3 ^ r14 (mask
       0xF0F0F0F0), and the window opens after the first 40 ops.
     - ``FIGURE compact_issue_interval`` 1.000 in the final revision and 2.000 on
       the base RTL
   * - R22
     - The plan verified compaction with the interval run and random stimulus.
       About 5% of random masks fit and 2.6% of random ops compact, so the hold,
       the resets and load returns under compacted writes went unexercised.
     - Medium
     - Directed compaction cases at the end of the masks run, listed in the
       specification.
     - The masks run, which passes with about 5,300 compacted commands: mask
       edges in every slice, sources, three-source ops, shuffles and loads between
       compacted ops, the hold, load returns under compacted writes (47 cycles
       with a beat held back by ``ld_ret_ready``), a core reset and an AXI reset
       alone in the interval workload, and a compacted op taken at the first edge
       after the core reset
   * - R23
     - The interface gave starts of one warp at least 2 cycles apart, while the
       base specification had the picked op "held for the sequencer" at the
       pick, which reads as the buffer popping there. With WARP_ENABLE = 0x01,
       warp 0's next op would then be at the head one edge later and could start
       one cycle after the first.
     - Low
     - Stated that an op leaves its buffer at the edge of its first command and
       that the pick never takes the staged warp, as the RTL already did, so
       starts of one warp stay 2 cycles apart.
     - The masks run's one-warp case, 2.000 cycles an op
   * - R24
     - SUB r9 = r4 - r6 counts as free of bank conflicts in the base (``k`` = 1),
       but on warp 3 its half rows need banks 3, 1, 1 and 3, so no compacted read
       can halve it.
     - Low
     - The specification defines a conflict of a compacted read (two sources with
       the same bit 0) and records that pairs at an even distance keep 2 cycles,
       against the wording of the requirement. The README's targets table does not
       state it yet.
     - The masks run's even-pair case and the conflicts run's
       ``fit_even_pair``, 2.000 cycles in both revisions
   * - R25
     - The plan decided compaction at each of the eight buffer heads, about 40
       cells a head and 320 in all, with 576 cells left under the top's ceiling
       of 28,000 own cells.
     - Low
     - The decision is made once after the instruction buffer's input register
       and kept as one bit in each of the 16 entries. The top's growth is
       estimated at about 200 cells.
     - Synthesis of the final top: 27,854 own cells against the ceiling of
       28,000 (release-1, size)
   * - R26
     - The plan's 8% and 5.5% divided synthesized cells by counts of placed
       cells.
     - Low
     - The growth is given against the synthesized base, about 10% for a slice
       and 7% for the block, with the collectors and the lane shifter 72% of a
       slice's growth.
     - Final synthesis: slice 26,196 cells (+9.0%), top 27,854 own cells
       (+1.6%) (release-1, size)
   * - R27
     - The plan kept the lane's nine-input select one AND-OR level deep, but the
       widest one-hot AND-OR cell of ASAP7 is AO222, so it takes three AO222 and
       an OR3. Each macro output bit also feeds ten register inputs instead of
       eight on the RD to OC path, which the requirements name as the tightest.
     - Low
     - The specification states two levels and the budgets of the RD to OC, OC
       to EX1 and EX3 to WB paths.
     - The final slice's sign-off: +10.5 ps setup at SS, no failing path in
       the collector-to-lane logic (release-1, slack)

Review of the plan of release 1.1
=================================

Release 1.1 adds spare cells to the final revision's layout and a metal-only ECO of the final
top, ``eco1``, whose CONTROL register turns the one-pass issue off. One reviewer with no part in
the change worked cases through the plan of release 1.1, given the requirements, the plan and the
released design, and found four faults. The plan was fixed as the table states.

.. list-table:: Findings on the plan of release 1.1
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R28
     - Spare scan flops with every input tied and on no chain are still counted by the scan
       shift check, whose chain lengths then fall short of the flop count, so the final revision
       fails its scan check at the first step. With the spares present at stitching, a flop on a
       tied clock also stops the stitch, which finds no clock for it.
     - High
     - Spare flops are placed before stitching, on the core clock's ungated branch with scan
       enable on ``scan_en`` and D tied, and are chained like every other flop. The ECO then
       rewires only D and Q.
     - The scan shift check on the final revision with its spares (``make final-checks``) and on
       ``eco1`` (``make eco1-checks``)
   * - R29
     - The one-pass decision is made when an op enters the instruction buffer and is stored with
       it. Warp 3 holds ADD r4 = r5 + r8 with mask 0x0F0F0F0F behind a pending load. Software
       sets COMPACT_OFF, the load returns much later, and the ADD still issues as one command. A
       warp held off by WARP_ENABLE can do the same at any later time.
     - High
     - The bit acts where the scheduler reads the one-pass term, not where ops enter: it clears
       the term of every warp's head entry at each edge, so both the pass count and the written
       banks see it cleared and no op runs in one pass from the third edge after the write's
       handshake. The plan first gated the term inside the pick itself, but the pick's paths
       have no time for another gate in a change made in metal alone (in the first mapping the
       gate cost them 299 ps), while the heads' inputs had 106 ps or more to spare.
     - The ``eco1`` bench's ``+test=axi_control`` run, which sets CONTROL with ops that can
       run in one pass queued in every warp, checks that each issues in two passes, and then clears it again.
       It passes, with ``FIGURE compact_issue_interval_off`` 2.000 and
       ``compact_issue_interval_on`` 1.000
   * - R30
     - ``cabrera_exu-eco1`` has no rows in the sign-off record, so a release run fails its
       record check and, being a release, refuses to write them. A record run of the ECO top
       beside the release run's own top runs does not fit in memory, since each top run peaks
       near 31 GB of the machine's 47 GB, and run one after the other they would lengthen the
       release run by a whole top run.
     - Medium
     - The records of the re-laid final levels and of ``cabrera_exu-eco1`` come from whole
       record runs made before the release run, which then only rebuilds from a clean checkout
       and signs off.
     - The record runs of ``exu_slice-final``, ``cabrera_exu-final`` and ``cabrera_exu-eco1``
       made before the release run
   * - R31
     - ASAP7's standard cells have no MUX2, so the hold-or-load mux in front of the new CONTROL
       bit could not be mapped onto the spare MUX2 that the plan's mix named.
     - Medium
     - Each cluster holds AO22, AOI22 and INV cells instead, so that a mux is an AO22 or AOI22
       with an INV on its select, and the mix is given as a count of each master.
     - The spare-cell report of each level (``reports/3_place_spares.rpt``), which lists the
       masters placed: SDFHx1, NAND2x1, NOR2x1, AO22x1, AOI22x1, OAI22x1, INVx1, BUFx2 and
       TIELOx1

Review of the ECO 1 change
==========================

Once the ECO was mapped, a second reviewer with no part in it was given the requirements, the
specification's sections on spare cells and ECO 1, the interface, the gate plan, the RTL patch,
the spare-cell scripts and the spare reports, and worked cases through them, with a directed
simulation of the patched RTL and scripts over the layout. Five findings.

.. list-table:: Findings on the ECO 1 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R32
     - CONTROL = 1 is handshaken at edge 17. The bit is 1 after edge 18 and the heads' flags are
       clear after edge 19, at which ``axil_bvalid`` rises. Warp 0 picked at edge 19 reads its
       flag as it was before that edge and issues compacted at 20, against the documents' "ops
       chosen from the edge at which axil_bvalid rises run in two passes". Clearing the bit, an
       op that moves into a head at the edge at which the bit clears still loses its flag.
     - Medium
     - The specification and the interface now state the rule as built: picks after the
       ``axil_bvalid`` edge, and an op that becomes first at the clearing edge stays two-pass.
       The logic is unchanged.
     - The ``eco1`` bench's ``axi_control`` run, whose bound checker allows a one-pass pick only
       at the ``axil_bvalid`` edge of a write of 1 and counts ops cleared at a head
   * - R33
     - From ``core_write_data[0]`` on ``axi_clk`` to the new flop on ``clk`` the plan has two
       gates, where the synthesized paths from the same flops into ``u_core_regs`` needed six
       hold buffers at FF. A change in metal alone cannot add them later.
     - High (as estimated)
     - None needed: the ECO's layout was timed at FF in both modes before its map was kept. The
       spares' wires give the new paths their delay, and the worst hold is 4.6 ps at
       ``axi_clk`` and 8.4 ps at ``clk``, none on a new path.
     - The flow's final timing of ``eco1`` and flat timing of its hierarchy (``make
       eco1-checks``), both modes; the sign-off run of ``cabrera_exu-eco1``
   * - R34
     - ECO 1 needs 56 gates, 21 of them AO22. Within 40 um of ``u_axil_regs`` the placed spares
       held 6 AO22 and 6 NOR2, so the register block's gates came out up to 56 um from what they
       join, and few spares are left there for a later fix.
     - Medium
     - Not fixed in this layout. The top's clusters hold a third AO22, NAND2 and INV, the map
       places gates at the tightest flop inputs first and shortens the others' wires, and the
       change meets timing (+43.2 ps at ``axi_clk``). The spares left near the register block
       are listed in the integration notes.
     - ``reports/6_eco1.rpt`` (spares used, nets and their lengths) and ``eco/eco1_map.tcl``
   * - R35
     - The spare-cell scripts take any register on a clock port as ungated, ``axi_clk``'s too,
       so a spare flop beside the AXI4-Lite registers could be hung on an ``axi_clk`` leaf.
     - Low
     - Both scripts now take only registers fed from the ``clk`` port. In this layout every
       spare flop already hung on ``clk``, and the final slice and top laid out again with the
       fix came out byte for byte the same.
     - The equivalence and crossing checks of ``cabrera_exu-eco1``, which find the used spare
       flop on ``clk``; the rebuilt final layouts' DEF checksums
   * - R36
     - The 40 um reach is checked at the first global placement. On the routed top, 214 cells lie
       farther, up to 124 um, most of them port buffers that are added after the spares, in the
       north-west corner.
     - Low
     - Not fixed in this layout. Listed as a weakness with its figures.
     - A measure of the routed DEF against the clusters in ``reports/3_place_spares.rpt``
       (``runs/final_spares_1.rst``)

