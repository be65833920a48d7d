=========================
Cabrera-EXU specification
=========================

Cabrera-EXU is the integer SIMT execution path of one shader core of a mobile
GPU. It keeps 8 resident warps of 32 threads, reads their registers from 32
register-file macros, and executes 32-bit integer ALU operations, four-way
int8 dot products and warp shuffles. One full-warp operation issues every 2
cycles at 1.1 GHz, which for dot products is 64 int8 multiply-accumulates per
cycle. The GPU has no tensor unit, so quantized inference runs on this path.

The block is built in ASAP7 as three hardened levels. The lane slice is placed
four times and holds the register file and the lanes. The shuffle unit is
placed once and moves values between threads. The top holds the issue logic,
the scoreboard, the instruction buffers, the AXI4-Lite registers and the spine
flops that carry commands to the partitions.

==========  ===============  ============================  ====================  ==========================
Level       Module           Instances                     Own cells (estimate)  Macros
==========  ===============  ============================  ====================  ==========================
Top         ``cabrera_exu``  1                             10,000                None of its own
Lane slice  ``exu_slice``    ``u_slice0`` to ``u_slice3``  21,000                8 x ``fakeregfile_128x64``
Shuffle     ``exu_shuffle``  ``u_shuffle``                 22,000                None
==========  ===============  ============================  ====================  ==========================

The cell counts are the first estimates. In signoff-3 the lane slice
synthesized to 24,038 cells, the shuffle unit to 17,349 and the top's own
logic to 27,424.

The ports, the operation encoding, the register map and the reset behaviour
seen at the pins are given in the Cabrera-EXU interface specification. This
document explains how the block works inside and how it is laid out.

Threads, slices and lanes
=========================

Slice ``s`` owns threads ``8s`` to ``8s+7`` of every warp. It has four lanes,
so it runs its eight threads in two passes. In pass ``p`` lane ``j`` runs
thread ``8s+4p+j``. We also call the pass the half, because the same split
decides where a register is stored. Four lanes was the plan and is the most
the requirements accept. Two lanes would halve the throughput and is the
fallback should a slice not fit.

Each lane has a 32-bit ALU and a four-way int8 dot-product unit that
accumulates into 32 bits. Two operand collectors alternate pass by pass, so
one gathers the rows of the next pass while the other feeds the lanes.

Register file
=============

Each slice has four banks, and each bank is two 128 x 64 masked 1R1W macros.
A row of a bank is one register of four threads, which is 128 bits. Macro 0
holds row positions 0 and 1, and macro 1 holds positions 2 and 3, so lanes 0-1
and lanes 2-3 each read their own macro. Position ``j`` of the row of half
``h`` belongs to thread ``8s+4h+j``. The write mask is set per thread, 32 bits
at a time, so an inactive thread's register is never touched.

A slice stores 8 warps x 32 registers x 2 halves, which is 512 rows, exactly
the 4 x 128 rows of its banks. Register ``r`` of warp ``w``, half ``h`` is
placed at

* bank ``(r + w + 2h) mod 4``
* row ``{w[2:0], r[4:1]}``

Bit ``r[0]`` is implied by the bank, so the mapping is one to one. Take warp 3
as an example. Registers 6 and 7 share row ``{011, 0011}``, which is row 51,
in all four banks:

========  ====  ====  ====================
Register  Half  Bank  Row 51 of that bank
========  ====  ====  ====================
r6        0     1     threads 8s to 8s+3
r6        1     3     threads 8s+4 to 8s+7
r7        0     2     threads 8s to 8s+3
r7        1     0     threads 8s+4 to 8s+7
========  ====  ====  ====================

The two halves of a register always sit two banks apart, and registers whose
numbers differ modulo 4 sit in different banks for a given warp and half. So a
dot product ``d = c + dot4(a, b)`` reads its three sources in one cycle a pass
whenever ``a``, ``b`` and ``c`` differ modulo 4.

Operations
==========

The block executes 16 operations, each on the active threads of one warp:
ten ALU operations (add, subtract, the three logic operations, three shifts,
signed minimum and maximum), a move of a register or an immediate, signed and
unsigned four-way int8 dot products, a warp shuffle, a load and a store. The
tables, the shuffle rule and the field layout are in the interface
specification. All arithmetic wraps at 32 bits.

A shuffle reads source register ``a`` of every thread of the warp, inactive
ones included, and writes each active thread with the value of the source
thread that its mode (index, up, down or butterfly) and segment width select.
In index mode every thread names its own source in bits 4:0 of its register
``b``, so any permutation or broadcast within a segment takes one shuffle.
A load sends its addresses to the LSU on the operand port, and its destination
is written later by the load return. A store sends two address beats and two
data beats. Neither a load nor a store writes a register through the
pipeline.

Read schedule and issue interval
================================

The scheduler in the top turns each op into a series of commands, one per
cycle, and sends them down the spine. A command reads at most one row per
bank in each slice.

The distinct sources of an op are the registers it reads, with equal register
numbers counted once. Its conflict degree ``k`` is the largest number of
distinct sources that share one value of ``r mod 4``, and is 1 for an op with
no source or one. Pass 0 then takes ``k`` commands and pass 1 another ``k``.
Command ``i`` of a pass reads the ``i``-th source of each bank group, in the
order a, b, c, and the last command of each pass is marked (``op_last``). An
op therefore occupies ``2k`` cycles, and the next op starts in the cycle after
its last command. A store is an exception and always takes four commands,
each reading one source: a for pass 0 and pass 1, then b for pass 0 and
pass 1. An index shuffle whose a and b are different registers in one bank
group is the other exception. It also takes four commands, b for pass 0 and
pass 1 and then a for pass 0 and pass 1, and only the last two are marked, so
the shuffle unit sees its two passes on consecutive cycles as always. Each
slice holds the index rows of the first two commands until the data rows
follow.

============================  ===============  ==========  =================
Op                            ``r mod 4``      ``k``       Issue interval
============================  ===============  ==========  =================
DOT4 r9 = r3 + dot4(r1, r2)   1, 2, 3          1           2 cycles
DOT4 r9 = r3 + dot4(r1, r5)   1, 1, 3          2           4 cycles
ADD r4 = r8 + r12             0, 0             2           4 cycles
ADD r4 = r8 + imm             0                1           2 cycles
SHFL r4 = r1, UP/DOWN/BFLY    1                1           2 cycles
SHFL r4 = r1[r2], IDX         1, 2             1           2 cycles
SHFL r4 = r1[r5], IDX         1, 1             fixed       4 cycles
LD                            one source       1           2 cycles
ST                            two sources      fixed       4 cycles
============================  ===============  ==========  =================

In the second row pass 0 first reads r1 and r3 (``op_read`` = a and c), then
r5 (``op_read`` = b). The scheduler knows ``k`` before it starts an op, so a
conflict costs cycles but never a stall after issue.

An op starts when its warp is enabled in WARP_ENABLE, it is at the head of the
warp's instruction buffer, neither its sources nor, if it writes, its
destination is pending in the scoreboard, and for a load or store the operand
queue has room for all its beats (2 or 4), counting beats still in flight.
Warps are served round robin, starting after the last warp picked.

Pipeline
========

Each register is named by the rising edge that loads it. Edge ``I`` is the
top's command register, and ``T = I + 2`` is the edge at which a partition's
``op_`` port register loads the command. The scheduler picks an op one cycle
before its first command, so that the next pick already sees the op's
destination pending.

=====  =======  =========  ==============================================================
Edge   Stage    Where      What is loaded
=====  =======  =========  ==============================================================
I-1    pick     top        Picked op held for the sequencer, destination's pending bit set
I      IS       top        Command register, one command per cycle
I+1    spine    top        Spine flop beside each partition (five copies)
T      port     partition  ``op_`` port register at the north edge
T+1    RD       slice      Macros sample their read rows
T+2    OC       slice      Active collector captures the rows, ``shf_src`` and ``lsu_op``
                           port registers load straight from the bank outputs
T+3    EX1      slice      ALU result and dot-product products (after a pass's last command)
T+4    EX2      slice      Dot-product sum with c
T+5    EX3      slice      Alignment, so that every op writes at one latency
T+6    WB       slice      Write register: data, bank, row and thread mask
T+7    write    slice      Macros write the row
=====  =======  =========  ==============================================================

For a pass of ``k`` commands the collector gathers rows over ``k`` edges, and
EX1 to write count from ``T`` of its last command. An ALU result waits through
EX2 and EX3 so that lane ops and shuffles share one write latency. Every op
therefore writes half ``p`` at ``T_last(p) + 7``, and because commands leave
one per cycle, a slice has at most one pipeline write per edge. Lane and
shuffle results never meet at a bank's write port.

The macro returns its data 218 ps after the read edge in its typical view,
which leaves the rest of the cycle for the wire to the collector and its
six-way input mux (four banks, shuffle return and load return).

Shuffle
=======

The requirements bound a shuffle to 8 cycles from bank read to register
write. The schedule below meets it with one cycle to spare. Pass 0 of a
shuffle is at ``T0`` and pass 1 at ``T0+1``.

=====  =========  =================================================================
Edge   From RD    What is loaded
=====  =========  =================================================================
T0+1   RD         Bank read, pass 0
T0+2   RD+1       Slice ``shf_src`` register, pass 0 (bank read, pass 1)
T0+3   RD+2       Shuffle source set, pass 0 rows (slice pass 1 ``shf_src``)
T0+4   RD+3       Shuffle source set, pass 1 rows, all 32 sources present
T0+5   RD+4       Shuffle ``shf_dst`` register, crossbar result for pass 0
T0+6   RD+5       Slice ``shf_dst`` register, pass 0 (shuffle ``shf_dst``, pass 1)
T0+7   RD+6       Bank write, pass 0 (slice ``shf_dst``, pass 1)
T0+8   RD+7       Bank write, pass 1
=====  =========  =================================================================

Each half goes from read to write in 6 cycles, and the whole shuffle in 7
counted from the first read. One more spine stage on the round trip would
still meet the bound. The slice's ``shf_src`` register loads straight from the
bank outputs and skips the collector, which is what makes the schedule fit.
The bank-to-north-edge path must therefore close in one cycle, and placed
timing checks it.

The crossbar takes any of the 32 source threads for each of the 16
destinations of a pass (threads ``8s+4p+j`` of all four slices). In index mode
each slice sends bits 4:0 of register b of its four threads beside the row
(``shf_src_index``, 20 bits). The shuffle unit registers them with the pass's
rows and forms that pass's 16 crossbar selects from them at the next edge,
which is where the other modes form theirs from the immediate, so the index
costs no cycle. An index shuffle with a conflict between a and b reads its
index rows two cycles ahead of its data rows and is not held to the 8-cycle
bound, which the requirements set for shuffles without bank conflicts. A later
shuffle loads its first pass at ``T0+5`` when it starts two cycles after this
one, which is before this shuffle has formed its second pass. The source stage
therefore holds two sets of 32 sources, used in turn, and a shuffle can start
every 2 cycles.

Seen at the slice's ports, the pass-0 command is on ``op_`` at edge ``T0``
and the pass-1 result row is on ``shf_dst_data`` at edge ``T0+7``, both
sampled at rising edges. The 8-cycle bound allows up to ``T0+8``.

The shuffle unit marks a result row valid only when all eight source rows of
its shuffle (both passes of all four slices) arrived with the pass that the
commands expect, and a slice writes a shuffle row only when ``shf_dst_valid``
is set. A row built from a missing source is therefore never written, although
it still takes its bank's write port at that edge. The slice takes the row's
register, warp, half and threads from the write control of the command that
it issued, so ``shf_dst_pass`` is not read in the base revision.

Load return
===========

Loads return at any time, so each slice queues them per bank and writes a
queue head only where the pipeline leaves that bank's write port free.

============  ==============================================================
Edge          What happens
============  ==============================================================
A             Beat accepted at the pins, slice's ``ld_ret`` port register loads
A+1           Beat enters the queue of bank ``(reg + warp + 2 pass) mod 4``
A+2 or later  Queue head is written at an edge with no pipeline write to its bank
write + 1     Slice reports the write on ``ld_ret_done``
============  ==============================================================

The top keeps no register on the beat. Its south strip forms the accept
(``ld_ret_valid`` and ``ld_ret_ready``) and sends it to the slices as their
valid. The register, warp and pass fields go from the pins straight to every
slice's port register, and each slice's share of the data and mask to its
own. The strip keeps only the handshake and the credits below.

Each bank's queue holds 4 entries. A slice writes at most one queue entry per
edge, picked in turn among the banks whose write port is free, so that every
write has its own report on the single ``ld_ret_done`` port. The four slices
see the same beats and the same pipeline writes, so their queues move in
lockstep, and the top listens to slice 0 only. For this to hold, a pipeline
write occupies its bank in every slice even where the slice's mask is zero,
and every beat enters every slice's queue even with a zero mask.

The top keeps four credits per bank. It takes one at the edge after it
accepts a beat and returns one two edges after slice 0's report, and
``ld_ret_ready`` is a flop that is high only while every bank can take the
beat of the current cycle and one more.

No bank takes pipeline writes at three consecutive edges in the base
revision. Writes come only from the last command of a pass, and any three
consecutive edges with writes include both halves of one op, whose banks
differ by 2. Every bank's write port is therefore free at least once in any
three consecutive edges.

Operand port
============

Loads and stores send their operands from the banks to the LSU, one pass of
every slice per beat.

=====  ==================================================================
Edge   What happens
=====  ==================================================================
T+2    Slice's ``lsu_op`` port register loads straight from the bank outputs
T+3    Top's operand queue takes the beat (the four slices' shares)
=====  ==================================================================

The queue holds 8 beats: a head register that drives the pins, and seven
storage slots behind it. Each slice's share of an entry sits below that slice
and loads on that slice's own ``lsu_op_valid``. A new beat goes straight into the head when the
head is free and no older beat waits, and into a slot otherwise. A beat leaves
at an edge where ``lsu_op_valid`` and ``lsu_op_ready`` are both high, and the
head then loads the oldest stored beat. ``lsu_op_ready`` therefore loads only
the head's 539 flops, not every entry. The lanes never stall, so the
scheduler issues a memory op only when the queue has room for all of its
beats, counting beats in flight. A load issued at edge ``I`` can offer its
first beat on the pins in the cycle after ``I+5``.

Room is held from a memory op's pick until its beats are popped, about 9 cycles
for a load and 11 for a store with ``lsu_op_ready`` high. Eight beats of room
therefore give one independent load every 2.25 cycles and one store every 5.5
cycles, against 2 and 4 on the port itself (the memory run measures both).
Stores at the port's rate would need about 11 beats.

Scoreboard
==========

The scoreboard keeps one pending bit per register of each warp, 8 x 32 bits.
An op that writes sets its destination's bit when the scheduler picks it, at
edge ``I-1``. A lane op or
shuffle clears it at the edge of its pass-1 bank write, through a token that
the top delays by the fixed latency. A load clears it once slice 0 has
reported both halves written, and each register keeps a half-written bit for
this. Because an op starts only when its sources and its destination are
clear, a reader never sees a stale row, two writers of one register are never
in flight together, and a late load return cannot overwrite a newer result.

A dependent op's first command comes 12 cycles after the first command of a
conflict-free producer. The producer's pass-1 command is at ``I+1``, so its
pass-1 write and the bit's clearing are at ``I+10``. The consumer is picked in
the next cycle, at ``I+11``, and its command register loads at ``I+12``. Its
bank read at ``I+15`` is well after the write. With 8 warps served in turn
every 2 cycles, a warp's turn comes every 16 cycles, so one dependent chain
per warp keeps the lanes busy, and six such warps would be enough.

Throughput
==========

A conflict-free DOT4 takes 2 cycles for 32 threads of 4 products, which is 64
int8 multiply-accumulates per cycle. The top-level testbench measures this
with a sustained workload of independent dot products from all 8 warps, and
measured 64 per cycle in the sign-off bench of signoff-3.

Clocks, resets and modes
========================

=========  =======================  =================================================
Clock      Period                   Use
=========  =======================  =================================================
clk        909 ps (1.1 GHz)         Everything except the AXI4-Lite registers
axi_clk    1818 ps (550 MHz)        AXI4-Lite port and its register file
=========  =======================  =================================================

``axi_clk`` is ``clk`` divided by 2 outside the block, with its rising edges
on rising edges of ``clk`` at the pins. The two clocks are related, so paths
between them are timed as synchronous paths and need no synchronizer. A
write to a core-domain register is held for a whole ``axi_clk`` cycle and
applied at both ``clk`` edges in it. Every such write sets a value or clears
a counter, so applying it twice is harmless and the block never needs to know
which ``clk`` edge is aligned.

Each domain has its own reset, ``rst_n`` for ``clk`` and ``axi_rst_n`` for
``axi_clk``. Both pass through a two-flop synchronizer. Every other flop has a
synchronous reset, because the ASAP7 scan flops have no asynchronous one, and
reset also opens every clock gate so that gated flops see an edge while reset
is held. On release, a sequencer in the top lets the partitions out first
through one flopped reset copy each, and the top's own logic and ports
``RESET_PORT_DELAY`` = 8 cycles later, which is longer than the deepest reset
pipeline in a partition. STATUS.core_ready rises then. A core reset alone
leaves the AXI domain working, and an AXI reset alone leaves the core
executing. What every port does during and after each reset is given in the
interface specification.

There are two modes. In ``func`` mode ``scan_en`` is 0. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns. Sign-off holds ``scan_en`` by
case analysis in each mode.

Scan and clock gating
=====================

Every flop is a scan flop after layout. Chains stay inside one level and one
clock domain and hold about 500 flops each. The top-level pins provide 10
chains per slice, 6 in the shuffle unit, 11 in the top's ``clk`` domain and 1
in its ``axi_clk`` domain. Each chain reaches its own pair of top-level scan
pins.

Each slice has a clock gate at its root and one per lane. The root gate is
enabled during reset, while a command or pass is in flight and while the
load-return path is busy. A lane's gate is enabled during reset and while
one of its threads is active in a pass between EX1 and WB. The shuffle unit
has one root gate, enabled during reset and while a shuffle is in flight.
``scan_en`` is the test enable of every gate. Clock gates, SRAMs and
synchronizers are instantiated through wrappers (``exu_clock_gate``,
``exu_sram_128x64`` and ``exu_sync2``).

Floorplan
=========

Top
---

The sensor keep-out decides the top's shape. The GPU's sensor grid puts its
centre a quarter of the width from the east edge and a third of the height
from the north edge, which is ``(0.75 W, 2H/3)`` from the south-west
corner. With the slices in a 2 x 2 around a central shuffle unit, a tall slice
in the north-east corner would cover that point unless the slices were
narrower than ``W/4 - 11`` um, and the die would have to grow by about a fifth
with nothing to fill it.

We therefore stand the four tall slices in one row along the south edge, about
11.7 um apart, and put a control band across the north. Slices 0 and 1 are
placed R0 and slices 2 and 3 are mirrored (MY), so all four have their
exchange pins at the end of their north edge nearest the shuffle unit. From
west to east the band holds the issue block beside the issue and AXI4-Lite
pins, the shuffle unit above slices 1 and 2, and the keep-out above the
channel between slices 2 and 3. Spine flops sit along the slices' north edges.
A strip along the south edge holds the port buffers, the load-return handshake
and credits, and the operand queue, with each slice's share of the data and
mask directly below that slice, so no data bit of the south ports crosses the
die. The handshake pins and the fields that all slices share
(``ld_ret_valid``, ``ld_ret_ready``, ``ld_ret_reg``, ``ld_ret_warp``,
``ld_ret_pass`` and the ``lsu_op_`` valid, ready, reg, warp, pass and kind)
sit on the south edge in the channel between slices 1 and 2. From the middle
of the edge the accept and the load-return fields reach all four slices, and
``lsu_op_ready`` reaches the operand queue's head, within about 160 um.

The keep-out is 20 x 30 um and carries a hard placement blockage and routing
blockages on M1 to M6, supply rails included. The top routes signals on M1 to
M7, and only M7 crosses the keep-out and the partitions.

Slice 3 sends 150 wires to the shuffle unit and takes 130 back, and these must pass
below or above the keep-out. We leave a corridor at least 15 um tall between
the slices' north edge and the keep-out's south edge, which sets the die's
height. A 15 um corridor crosses 416 M2, 312 M4 and 234 M6 tracks, about 960
in all and about 870 once the M2 rails and M6 straps are taken out. Slice 3's
280 exchange wires use 32% of that, and with the ``op_`` buses of slices 2 and
3 (99 wires each) the total is about 480. In top-place-1, before the index
shuffle added 20 wires a slice, all 260 of slice 3's exchange wires took the
corridor and none the way above the keep-out. After
the clock tree the corridor's horizontal layers were at 79% (M2), 101% (M4)
and 65% (M6) of their tracks.

Lane slice
----------

The eight macros (8.36 x 33.6 um each, signal pins on M4 along one long edge)
stand in two columns of four along the slice's long edges, bank 0 at the north
end. Macro 0 of each bank is in the west column, mirrored so that its pins
face the centre, and macro 1 in the east column. Collectors and lanes fill the
centre column, with lanes 0-1 beside the macro-0 column and lanes 2-3 beside
the macro-1 column. The ``op_``, clock, reset and scan pins take the west 45%
of the north edge and the exchange pins its east 55%, which faces the shuffle
unit in every slice once slices 2 and 3 are mirrored. The load-return and
operand pins are on the south edge. The north and south pins are on M5 only
(see Exchange pins and tracks).

Each macro brings about 210 signal pins to its inner edge, and the collector
mux sits among them, where pin access is tightest. A band of low placement
density in front of each macro's pins keeps room for about five hold buffers
per macro input, and the macro halos are 1.08 um.

Shuffle unit
------------

The shuffle unit is a square at 50% utilization with no macros. Its 1,120
exchange pins are on its south edge, slices 0 and 1 in the west half and
slices 2 and 3 in the east half, with ``op_``, clock, reset and scan pins on
the north edge. It stands above slices 1 and 2, centred on the channel
between them, with its south edge 11.3 um above the slices.

Sizes
-----

Each partition's floorplan script computes its outline from the synthesized
cell area, with every flop counted at the size of its scan twin, and each
level has a 2.16 um margin between its core and its outline. The slices came
out wider than planned. In signoff-3 the slice synthesized to 24,038 cells,
which count as 3,752 um2 at the floorplan, against the 21,000 cells and
2,700 um2 of the first estimate.

The slice's height is set by its macro columns: four macros of 33.6 um, three
gaps of 6.48 um between them and 10.8 um at each end for the port registers,
which is 175.44 um, or 174.96 um on the 2.16 um grid of row pairs. With its
eight macros of 2,247 um2 at 51% utilization, the core is
(3,752 + 2,247) / 0.51 / 174.96 = 67.2 um wide, and the tap cells and the
0.432 um placement step make it 67.82 um. The centre column between the two
macro columns and their halos is then about 49 um wide, against 37 um in the
first estimate.

The shuffle unit's cells count as 2,695 um2, so at 50% its core is a square of
about 73.4 um, 73.87 x 73.44 um on the placement grid.

The top's width is four slice outlines, three channels of 11.664 um (27
placement steps, under the 12 um limit), a 2.16 um channel at each end of the
row and the two margins, 4 x 72.14 + 3 x 11.664 + 2 x 2.16 + 2 x 2.16 =
332.21 um. Its height follows from the keep-out. The south strip holds the
eight-beat operand queue, each slice's share in a region below its slice, and
is 15.12 um tall, so the slices' north edge is at 2.16 + 15.12 + 179.28 =
196.56 um. The keep-out's south edge must lie at least 15 um above it, and its
centre 15 um above that at two thirds of the height, so ``H >= (196.56 + 15 +
15) x 1.5 = 339.84`` um. The core height is rounded up to the row-pair grid,
which gives a die of 341.28 um and an aspect of 341.28 / 332.21 = 1.03. The
keep-out spans 239.16 to 259.16 um in x and 212.52 to 242.52 um in y, so the
corridor is 15.96 um tall.

The height does not depend on the slices' width, so the aspect stays within
1.0 to 1.3 for slice cores from 49 to 67.9 um wide, that is for slice cell
areas from about 2,100 to 3,750 um2. The built slice, at 67.82 um, is at the
top of that range. A wider slice would need a die as tall as it is wide, and the outline
script raises the height to the width in that case, which only widens the
corridor. In top-place-1 the top was built on the slice of that time, 71.71 um
wide with its pins on M3 and M5 and the keep-out at 0.67 H, so its die was
330.48 x 332.64 um.

.. list-table:: Outlines as built (signoff-3)
   :header-rows: 1

   * - Level
     - Core (um)
     - Outline (um)
     - Utilization
     - Basis
   * - Lane slice
     - 67.82 x 174.96
     - 72.14 x 179.28
     - 51.0% at floorplan, 54.3% routed
     - (3,752 + 2,247) um2 at 51%, height from the macro columns
   * - Shuffle unit
     - 73.87 x 73.44
     - 78.19 x 77.76
     - 50.1% at floorplan, 56.9% routed
     - 2,695 um2 at 50%, square
   * - Top
     - 327.89 x 336.96
     - 332.21 x 341.28
     - partitions included
     - four slices, three channels and two end channels wide, height from
       the keep-out and corridor

The first estimates were 60.3 x 179.3 um for the slice, 75 x 75 um for the
shuffle unit and 282 x 330 um (H/W 1.17) for the top.

The band above the slices is about 138 um tall and holds little logic apart
from the issue block, the spine flops and the shuffle unit. Its low
utilization is the cost of the keep-out's position, and the floorplan report
states it.

Exchange pins and tracks
------------------------

A slice's north edge carries 404 pins: 280 exchange wires on its east 55%
and 124 others (``op_`` inputs, clock, reset and scan) on its west 45%. Its
south edge carries 298 (142 load-return inputs, 12 report outputs and 144
operand outputs). These pins are on M5 alone, whose 0.048 um pitch gives
about 1,500 tracks along the slice's 72.14 um. The exchange pins take about a
third of the tracks of their part of the edge, and the south pins a fifth of
the edge.

Slices 2 and 3 are mirrored, so a pin's position on the top's track grid
depends on the slice's width and x position. No position puts a mirrored
slice's pins on the top's tracks on both M3 (offset 0.009 um, pitch 0.036 um)
and M5 (offset 0.012 um, pitch 0.048 um), because the two layers need shifts
that differ modulo their common step of 0.012 um. In top-place-1 the router
found no access point for 1,316 pins of the mirrored slices. With M5 alone,
slices 2 and 3 move east by the remainder of ``2 x 0.012 - W`` modulo
0.048 um for a slice ``W`` um wide (24 nm at 71.28 um), and their M5 pins land on the top's M5 tracks.

The shuffle unit is not mirrored and keeps its pins on M3 and M5. Its south
edge carries its 1,120 exchange pins over 77.3 um, against about 2,150 M3 and
1,610 M5 tracks, so even with pins on every second track it is under 60%
full.

Power
=====

The partitions use M1 and M2 rails and M5/M6 straps, with their supply pins
on the M6 straps. M5 runs over the macros and meets their M4 supply bars.
The top adds an M8/M9 mesh over the whole die, joined down to the partitions'
M6 straps and to its own M5/M6 straps by M7 via stacks. M8 and M9 carry power
only. Static IR drop is at most 2.5% per rail end to end, shared as 1.5% in
the top and 1.0% in each partition, because the drops of the levels add. Each
macro is counted at 1.5 mW, which is 12 mW of macro power per slice and 48 mW
for the block.

Timing budgets
==============

Every mode is timed at SS (0.63 V, 100 C) with maximum RC and at FF with
minimum RC, with 5% OCV on cells and nets and 10% on the macros, whose
Liberty view is typical only. Setup uncertainty is 25 ps and hold uncertainty
8 ps.

The macro's 218 ps read becomes 240 ps with its derate. From RD to OC that
leaves 909 - 240 - 25 = 644 ps before the capturing flop's setup, so about
600 ps for the wire and the six-way collector mux. The same budget covers the
bank-to-north-edge path of the shuffle source and the bank-to-south-edge path
of the operand port. In slice-place-1 the bank-to-``shf_src`` path met one
cycle with at least 299 ps to spare on every macro. These figures rest on the
macro's typical-only view and are estimates.

A partition port that runs between flops gets 70% of the period outside the
partition (636 ps). Each end keeps 273 ps inside its partition, and the top's
route between two partitions gets the remaining 364 ps. The slice's
load-return inputs are the exception, because they come from the top's pins
with no register between. They take the top's 450 ps and the path through the
south strip: 90 ps more for the data and mask (540 ps), which lie below their
slice, and 250 ps more for the valid, reg, warp and pass fields (700 ps),
which the top fans out from one pin each to all four slices. The valid is the
accept that the strip forms from ``ld_ret_valid`` and ``ld_ret_ready``. This
leaves 209 ps inside the slice for the control fields, which reach their port
registers within a few microns of the pin.

The top's own port budgets are those of the interface specification: 360 ps on
the issue port, 450 ps on the load-return port, 410 ps on the operand port and
800 ps against ``axi_clk`` on the AXI4-Lite port. The top's scan pins are
timed in both modes. In shift mode a scan pin has 3 ns of the 10 ns cycle
outside the block, and a partition's scan port 4 ns outside the partition,
which leaves the top's wires from its pins to the partitions the rest. In
functional mode no tester drives the scan inputs or samples the scan outputs,
so both keep only 100 ps outside, and the long wires between the west pins and
the partitions get the rest of the cycle.

The top's clock tree is balanced against the insertion delay that each
partition's timing view reports, so the port registers of the partitions and
the spine flops are clocked together. Slices 2 and 3 take one delay buffer at
their clock pins. It puts their registers on the top's mean arrival and gives
that time to their inputs that cross the die (scan data from the west pins,
load-return fields from the middle of the south edge). The first placed timing
at SS, with scan flops, clock gates, OCV and uncertainty in, must be within 5%
of the period (45 ps) before routing starts, and long paths are fixed in the
RTL. Sign-off times the top against the partitions' Liberty views, so a
project script also times the whole hierarchy flat, from each partition's
netlist and parasitics.

Final revision
==============

The final RTL drop adds divergent-warp compaction. It follows the lane-pair
folding and lane shifting of the reference slides "Origami: Folding Warps for
Energy Efficient GPUs" (the slides on folding granularity and on lane
shifting). Threads move in pairs, because a lane pair is what one macro of a
bank delivers and pair moves keep the wiring short. A warp has four thread
pairs in each slice, positions 0-1 and 2-3 of each half. When, in every slice,
at most two of these pairs hold an active thread, the active pairs are shifted
toward the low lane pairs and the warp runs in one pass (``op_pass`` = 2). The
results shift back before the bank write. For example, a slice with active
threads ``8s``, ``8s+1``, ``8s+4`` and ``8s+5`` runs pair 0 of half 0 on lanes
0-1 and pair 0 of half 1 on lanes 2-3. A slice with threads ``8s`` and
``8s+2`` active already uses both lane pairs in half 0, so if any thread of
its half 1 is active the warp keeps two passes. The shifter sits in each slice
between the collectors and the lanes.

A compacted pass reads both halves of each source in one cycle, so it needs
four different banks. Two sources whose register numbers differ by an odd
amount give exactly that, because their halves land in banks ``x``, ``x+2``,
``x+1`` and ``x+3`` (mod 4). Sources r0 and r2, for instance, would need banks
0, 2, 2 and 0. Compaction therefore applies only to ops with at most two
sources an odd distance apart, and the scheduler decides before issue.
Three-source dot products always keep two passes. For the ops that do compact,
the issue interval halves to one cycle, and the testbench is to show this on
two-source ops without bank conflicts. That result has not been measured yet,
because the final revision is not built.

With compacted ops starting every cycle, a bank pair can take a pipeline write
at every edge, so a bank's write port is no longer free once in any three
edges, and queued load returns can wait for as long as such a stream lasts.
The final revision's scheduler must therefore start no two compacted ops in a
row that write a bank whose load-return queue is not empty, which it can see
from its credits.

The base revision is built so that compaction needs no new pin and no
floorplan change. The ``op_`` bus already carries the 32-bit active mask and a
pass code for a compacted pass, and the bank mapping already puts the halves
of a register two banks apart. The base revision issues no compacted pass, so
its slices do not read ``op_pass[1]``. Outlines, pin positions, macro
placement, keep-out and power grid are frozen at base sign-off. Compaction
adds about 8% of the block's logic, about 9,300 cells, nearly all in the
slices' collector-to-lane path. At about 2,300 cells a slice, the slice's
utilization as the floorplan counts it rises from 51% to about 54%. The final
revision is a patch applied to a copy of the frozen design, built with the
same scripts and signed off with its own configuration, and a project script
checks that its outlines, pins and macros match the base.