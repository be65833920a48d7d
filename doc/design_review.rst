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
     - The final revision's measured result (not yet built)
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
     - The final revision's scheduler starts no two compacted ops in a row that
       write a bank whose load-return queue is not empty.
     - A final-revision run of compacted ops with load returns to the same
       banks (not yet built)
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
