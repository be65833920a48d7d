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
logic to 27,424. These are now the planned sizes, and the top's ceiling in
the locked limits is 28,000 own cells.

Size by unit
------------

The table below gives each unit's own cells, from a synthesis of the RTL of
commit 9997021 that keeps every module's boundary (``make unit-cells``, with the same
libraries, constraints and options as the flow's synthesis). Keeping the
boundaries stops some optimization across them, so the level totals come out
within 3% of the flat netlists' counts above. Flops are counted as cells, and
a macro or clock gate is one cell.

=============  =====================================  =========  =====  ===========
Level          Unit                                   Instances  Flops  Own cells
=============  =====================================  =========  =====  ===========
Top            Operand queue (8 beats of 540 bits)    1          4,322  15,359
Top            Instruction buffers (8 warps x 2)      1                 5,329
Top            Scoreboard                             1                 3,103
Top            Scheduler and command sequencer        1                 2,629
Top            Spine to the slices                    4                 4 x 197
Top            Spine to the shuffle unit              1                 45
Top            AXI4-Lite registers                    1                 359
Top            Core-domain registers                  1                 343
Top            Load-return control                    1                 106
Top            Reset sequencer and synchronizers      1 + 2             29 + 4 + 2
Top            Top glue                               1                 40
Top            Total                                                    28,136
Lane slice     Load-return queues (one per bank)      4                 4 x 2,161
Lane slice     Lanes (control, ALU, dot product)      4                 4 x 2,063
Lane slice     Operand collectors (both)              1                 3,110
Lane slice     Ports, exchange registers, control     1                 3,522
Lane slice     Banks (macros and their wrappers)      4                 4 x 12
Lane slice     Clock gates                            5                 5
Lane slice     Total                                                    23,584
Shuffle unit   Source stage (two sets of 32 x 32)     1          2,048
Shuffle unit   Crossbar, destination registers        1          787    17,088
Shuffle unit   Index selects                          16                16 x 64
Shuffle unit   Clock gate                             1                 1
Shuffle unit   Total                                                    18,109
=============  =====================================  =========  =====  ===========

Against the first estimates, the top is 18,000 cells over, and the operand
queue explains most of it. The estimate predates that queue, which the design
review added so that no operand beat is lost when ``lsu_op_ready`` falls, and
its eight beats of 540 bits are 4,322 flops with their write and read
multiplexers. The instruction buffers hold two 96-bit ops for each warp, and
the scoreboard keeps a pending bit and its clear logic for each of 256
registers. The lane slice is 2,600 cells over because each bank has a
load-return queue that holds rows until the bank's write port is free. The
shuffle unit is 4,000 cells under. Its crossbar selects 32-bit words with
multiplexers that the synthesis maps to wide AND-OR cells, fewer than the
estimate allowed.

Layout adds taps, clock buffers, hold buffers and repair buffers. The block
places about 172,000 cells (4 x 28,036 in the slices, 20,591 in the shuffle
unit and 39,634 in the top, in signoff-3), against 141,000 at synthesis.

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
numbers counted once. The command that reads a register named by two fields
sets the ``op_read`` bits of both. Its conflict degree ``k`` is the largest
number of distinct sources that share one value of ``r mod 4``, and is 1 for
an op with no source or one. Pass 0 then takes ``k`` commands and pass 1
another ``k``. Command ``i`` of a pass reads the ``i``-th source of each bank
group, in the order a, b, c, and the last command of each pass is marked
(``op_last``). An op therefore occupies ``2k`` cycles, and the next op starts
in the cycle after its last command. A store is an exception and always takes
four commands, each reading one source and each marked (``op_last``): a for
pass 0 and pass 1, then b for pass 0 and pass 1. An index shuffle whose a and
b are different registers in one bank group is the other exception. It also
takes four commands, b for pass 0 and pass 1 and then a for pass 0 and pass 1,
and only the last two are marked, so the shuffle unit sees its two passes on
consecutive cycles as always. Each slice holds the index rows of the first two
commands until the data rows follow.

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

While the next warp in turn waits only for room, no other warp's load or store
is picked. A warp lacks only room when its head op is a load or store that
meets every condition above except room in the operand queue. Each cycle the
scheduler looks at the warps in round-robin order after the last warp picked,
among those whose head op could be picked or lacks only room. When no claim is
held and the first such warp lacks only room, that warp takes a claim at the
next ``clk`` edge. While the claim is held, other warps' ALU, dot-product and
shuffle ops are still picked but their loads and stores are not, and the
queue's free count rises until the claimant's op fits. The claim ends at the
edge at which the claimant's op is picked, or when that warp no longer has an
op that could be picked or lacks only room (for instance when WARP_ENABLE
turns it off). A store among streaming loads of other warps therefore starts
within one round of the eight warps plus the time that its four beats of room
take to free (a few tens of cycles), whatever the other warps have waiting.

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
edge, so that every write has its own report on the single ``ld_ret_done``
port. The entry is picked in turn among the banks whose write port is free,
starting with the bank after the one written last, and with bank 0 after a
reset. The four slices see the same beats and the same pipeline writes, so
their queues move in lockstep, and the top listens to slice 0 only. For this
to hold, a pipeline write occupies its bank in every slice even where the
slice's mask is zero, and every beat enters every slice's queue even with a
zero mask.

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

Room is held from a memory op's pick until its beats are popped, about 9
cycles for a load and 11 for a store with ``lsu_op_ready`` high. Room freed by
a beat that leaves at edge ``P`` can be taken by a pick at ``P+1``. Eight
beats of room therefore give one independent load every 2.25 cycles and one
store every 5.5 cycles, against 2 and 4 on the port itself (the memory run
measures both). Stores at the port's rate would need about 11 beats.

Scoreboard
==========

The scoreboard keeps one pending bit per register of each warp, 8 x 32 bits.
An op that writes sets its destination's bit when the scheduler picks it, at
edge ``I-1``. A lane op or shuffle clears it at the edge of its pass-1 bank
write, through a token that the top delays by the fixed latency. A load clears
it once slice 0 has reported both halves written, and each register keeps a
half-written bit for this. The pending bit clears at the third ``clk`` edge
after slice 0 writes the second half, so a dependent op can be picked at the
fourth. Because an op starts only when its sources and its destination are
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
``axi_clk``. The core reset passes through a two-flop synchronizer. The AXI
reset passes through one that asserts as soon as ``axi_rst_n`` falls, by the
asynchronous reset and set inputs of its two flops, and releases at the second
``axi_clk`` edge after the pin rises, so the AXI4-Lite outputs can drop before
the next edge. Every other flop has a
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

Every flop but those of the reset synchronizers is a scan flop after layout.
Chains stay inside one level and one clock domain and hold about 500 flops
each. The top-level pins provide 10 chains per slice, 6 in the shuffle unit,
11 in the top's ``clk`` domain and 1 in its ``axi_clk`` domain. Each chain
reaches its own pair of top-level scan pins.

Each slice has a clock gate at its root and one per lane. The root gate is
enabled during reset, while a command or pass is in flight and while the
load-return path is busy. A lane's gate is enabled during reset and while
one of its threads is active in a pass between EX1 and WB. The shuffle unit
has one root gate, enabled during reset and while a shuffle is in flight.
Every gate passes exactly the edges at which a flop behind it must load, and
closes at the first edge after its enable conditions end. Counted from the
edge ``T`` at which the partition's ``op_`` port register loads a command, a
slice's root gate passes ``T+1`` to ``T+7`` for the last command of a lane op
or shuffle, ``T+1`` to ``T+3`` for a load or store command and ``T+1`` and
``T+2`` for any other command. For a load-return beat taken at ``A`` it passes
every edge from ``A+1`` to the one after its ``ld_ret_done`` report. A lane's
gate passes ``T+3`` to ``T+5`` of the last command of a lane-op pass in which
one of its threads is active. The shuffle unit's gate passes ``T+1`` to
``T+5`` of each SHFL command marked last, and the edge that ends each cycle in
which it drives a result row. Each gate also passes the edge after every cycle
in which its partition's reset port register is low. With no command, beat or
reset, a slice's root gate is therefore closed by the eighth edge after its
last command, a lane's gate by the sixth and the shuffle unit's gate by the
seventh after its last SHFL command.
``scan_en`` is the test enable of every gate. Clock gates, SRAMs and
synchronizers are instantiated through wrappers (``exu_clock_gate``,
``exu_sram_128x64``, ``exu_sync2`` and ``exu_reset_sync``).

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

The final revision adds divergent-warp compaction. When a warp's active
threads are few enough, the warp runs an operation in one pass instead of
two, so a two-source ALU operation on it takes one cycle instead of two. The
change lies in each slice's path from the collectors to the lanes and back to
the write port, and in the top's scheduler. It needs no new pin, and the
outlines, pin positions, macro placement, keep-out and power grid stay as they
were frozen at base sign-off. The new issue order awaits the GPU software
team's approval, so both revisions are delivered. What software can see of the
difference is given in the interface specification.

Lane shifting
-------------

We follow the warp folding of the reference slides "Origami: Folding Warps
for Energy Efficient GPUs" (the slides on folding granularity and on lane
shifting). The slides split eight lanes into two groups of four. Contiguous
halves (lanes 0-3 and 4-7) are simple but need long wires and add delay, so
they choose interleaved lane pairs, lanes 0, 1, 4 and 5 in one group and 2, 3,
6 and 7 in the other. Lane shifting then moves the active threads of each
group toward the group's low lanes, so that a sparse warp needs fewer lanes.

Our slice already has this interleaved grouping in its floorplan. Number the
slice's threads 0 to 7 (thread ``i`` is warp thread ``8s+i``). Lanes 0-1 sit
beside the macro-0 column, which holds row positions 0 and 1 of both halves,
that is threads 0, 1, 4 and 5. Lanes 2-3 sit beside the macro-1 column with
threads 2, 3, 6 and 7. We call these the low and the high lane group. In a
compacted pass the first active thread of the low group, in thread order, runs
on lane 0 and the second on lane 1, and the high group's run on lanes 2 and 3
in the same way. A slice fits when each of its groups has at most two active
threads. A thread never leaves its own macro column, so the shifter has no
wire across the centre column.

Take a slice whose mask is 0x5A (bit ``i`` for thread ``i``), so threads 1,
3, 4 and 6 are active. The low group has threads 1 and 4 active and the high
group threads 3 and 6, and the slice fits:

====  ======  ============  ====
Lane  Thread  Row position  Half
====  ======  ============  ====
0     1       1             0
1     4       0             1
2     3       3             0
3     6       2             1
====  ======  ============  ====

Mask 0x33 has only four threads too, but all of them (0, 1, 4 and 5) are in
the low group, so it does not fit, and neither does 0x23 (threads 0, 1 and 5).
Masks 0x0F and 0xF0 fit, as do 0x55, 0x99 and a slice with no active thread.
Of the 256 masks of a slice, 121 fit. Moving whole thread pairs between the
lane pairs instead would fit 67 and carry pairs across the centre column.
Packing any four threads onto any lanes would fit 163 but needs a five-way
select per lane across the column.

Every slice takes the same command, so a warp runs compacted only when all
four slices fit.

Which operations compact
------------------------

The scheduler compacts an operation when all of these hold:

* it is an ALU operation or MOV (opcodes 0 to 10),
* its mask fits in every slice,
* it reads at most two distinct registers, and if it reads two, their
  numbers differ by an odd amount (bit 0 differs).

A compacted pass reads both halves of every source in one cycle. The halves
of register ``r`` of warp ``w`` lie in banks ``(r + w) mod 4`` and
``(r + w + 2) mod 4``, so two sources cover the four banks exactly when
``r + w`` differs in parity between them. For warp 3, r6 and r7 take banks 1,
3, 2 and 0, while r4 and r6 would need banks 3, 1, 1 and 3. An operation with
one source register (the immediate forms included, and a repeated register
such as ``r5 + r5``) reads two banks, and MOV of an immediate reads none, so
these compact whenever the mask fits.

The requirements ask for the issue interval to be halved on two-source
operations without bank conflicts. For a two-pass op a conflict is a shared
value of ``r mod 4`` (the degree ``k`` of Read schedule and issue interval).
A compacted pass reads four half rows at once, so for it a conflict is two of
those rows in one bank, which happens exactly when the two source numbers
have the same bit 0. SUB r9 = r4 - r6 on warp 3 has ``k`` = 1, but its half
rows need banks 3, 1, 1 and 3, and with the frozen bank mapping no schedule
reads them in fewer than two cycles. It keeps 2 cycles in both revisions. We
therefore halve the interval for pairs at an odd distance, a repeated register
and the immediate forms, and not for pairs at an even distance, which is a
deviation from the wording of the requirement.

Dot products, shuffles, loads and stores never compact and issue exactly as
in the base revision. A dot product has three sources, which would need six
rows from four banks in one cycle. We keep DOT4 and DOT4U out even when c
repeats a or b, so that the multiplier inputs stay as they are. A shuffle
moves whole passes through the shuffle unit, and loads and stores send one
half per beat on the operand port. Compacting them would change the exchange
with the shuffle unit and the beats that the LSU sees, and for memory ops the
port, not the lanes, sets the rate.

The decision is made once for each op, between the instruction buffer's input
register and its queue, from the op's opcode, ``use_imm``, source fields and
mask, and is kept as one more bit of the buffer entry. For slice ``s`` the mask
test is that at most two of bits ``8s``, ``8s+1``, ``8s+4`` and ``8s+5`` are
set, and at most two of bits ``8s+2``, ``8s+3``, ``8s+6`` and ``8s+7``, which
makes eight tests of four bits. Made at each of the eight buffer heads instead,
the decision would take about 320 cells, more than half of the top's margin
under its ceiling. The scheduler reads the stored bit of each head and keeps it
with the staged op.

Compacted pass in the slice
---------------------------

A compacted op is a single command with ``op_pass`` = 2 and ``op_last`` set.
``op_read`` marks a and b as the op reads them and never c. The command runs
through the stages of the Pipeline table at the same edges as a one-command
pass, and both halves are written at ``T+7``.

At RD the slice reads a's half-0 row from bank ``x``, its half-1 row from
``x+2``, and b's from ``y`` and ``y+2``. Both halves of a register share one
row number, so the read rows are formed as before and only the bank hits
change. At OC the collector captures a's half 0 into its a register, a's half
1 into its c register (a compacted op has no c), b's half 0 into its b
register, and b's half 1 into a fourth register added for this. A repeated
register (``a = b``) fills b and the fourth register from the same banks as a.

The lane's operand select was one-hot over the two collectors and the
immediate. It now covers the words of the lane's own group in both half rows
of both collectors, which is nine inputs for lanes 0 and 2 and seven for
lanes 1 and 3, since those never take their group's first thread. The selects
are formed at RD from the slice's eight mask bits and registered at OC. A
nine-input one-hot select needs two levels of ASAP7 cells (three AO222 and an
OR3) where the base's three inputs took one AO222, so the path from OC to EX1
gets one level longer. In a two-pass op lane ``j`` selects position ``j`` of
the pass's row, as before. The dot product's inputs do not change.

At the edge into WB the results shift back. Each active thread takes the
result of its group's first lane if no earlier thread of its group is active,
and of the second lane otherwise. WB holds two rows, one for the bank of the
pair whose number has bit 1 clear and one for the bank with bit 1 set, so each
bank's write port keeps its two inputs (pipeline or load return). Both banks
are written at the same edge, each with the mask bits of its own half, so an
inactive thread's register is never touched. A two-pass op loads both rows with
its pass's result, and only the bank of its half is written. A compacted write occupies both
banks in every slice, also in a slice whose mask is zero, to keep the
load-return queues in lockstep. The lane clock gates follow the lanes that
received a thread, not the mask bits of a row.

Issue and write ports
---------------------

The sequencer sends a compacted op as its first and only command and does
not enter the state that expands later commands. The pick keeps the base
rule, which we state here by edge. The staged register loads a new op at the
edge at which the staged op's first command loads the command register, and at
no other edge. For a compacted op that command is also its last, so an op
picked at edge ``E`` sends its command at ``E+1``, and independent compacted
ops of different warps load the command register at consecutive edges. After a
two-command op the next op waits one cycle in the staged register, as in the
base revision. The pick at ``E+1`` sees the pending bit that the pick at ``E``
set, because the scoreboard sets it at the pick edge. The pick enable needs to
know only whether the staged op has one command and whether it is held, and
both come from registers (its stored compact flag, its write banks and the two
history masks below). A warp whose load or store waits only for room in the
operand queue keeps its turn as in the base revision.

An op leaves its warp's buffer at the edge of its first command, not at its
pick, and the pick never takes the warp of the staged op. Starts of one warp
are therefore at least 2 cycles apart, and with WARP_ENABLE = 0x01 warp 0
starts an independent compacted op every 2 cycles. The issue port takes one op
per cycle, which keeps eight warps supplied.

===================================  ============  =============
Op, with a mask that fits            Base          Final
===================================  ============  =============
ADD r4 = r5 + r8                     2 cycles      1 cycle
ADD r4 = r5 + imm, MOV r4 = imm      2 cycles      1 cycle
ADD r4 = r5 + r5                     2 cycles      1 cycle
SUB r9 = r4 - r6                     2 cycles      2 cycles
ADD r4 = r8 + r12                    4 cycles      4 cycles
DOT4, SHFL, LD                       2 cycles      2 cycles
ST                                   4 cycles      4 cycles
===================================  ============  =============

An op whose mask does not fit takes its base interval. The scoreboard starts
its write-back token at a compacted command as it does at a pass-1 last
command, and the bit clears at ``I+9``. A dependent op's first command then
comes 11 cycles after a compacted producer's, against 12 in the base
revision, so a one-cycle interval needs independent ops.

The Load return section shows that in the base revision no bank takes
pipeline writes at three consecutive edges, so every bank's write port is
free at least once in any three consecutive edges and queued load returns
keep moving. A compacted command writes two banks at one edge, and a run of
them can hit one bank at every edge. Warps 0, 2 and 4 compacting ops into r4
in consecutive cycles all write banks 0 and 2, for example. The final
revision keeps the base bound with one rule. The sequencer holds an op's
first command for one cycle when the commands loaded at the two edges before
it both write a bank that this command writes. The commands that write are
the last command of each pass of a lane op or shuffle (one bank) and a
compacted command (two banks). Later commands of an op never need the check,
because the command just before them writes nothing or the other bank of the
pair.

The scheduler keeps two 4-bit masks, the banks written by the commands loaded
at the last two edges. They shift at every edge, and an edge that loads no
command, or a command that writes nothing, shifts in an empty mask. The held
cycle therefore clears the condition, and the held op starts at the next
edge. A history that moved only when a command was sent would keep the same
two masks while the op waits, and would hold it for ever. A core reset clears
both masks.

The hold applies whether or not load returns are waiting. It then needs no
view of the credits and gives the same issue order in every run, and the
testbench can check the bound with one assertion. A stream of base-revision
ops never triggers it. The held op has already been picked, so the
round-robin order is unchanged and no warp is passed over. In the example,
warp 4's op starts one cycle late. Compacted ops that all write one bank pair
run at two in three cycles, and ops that alternate between the pairs run at
one per cycle. With one destination register, warps served in turn alternate
pairs, because the pair follows the parity of ``r + w``.

Changed fields and units
------------------------

No partition port changes width. The ``op_`` fields below change meaning,
and the rest are as in the base revision.

==========  ===========================================  ====================================================
Field       Base revision                                Final revision
==========  ===========================================  ====================================================
op_pass     0 or 1, the half, with bit 1 never read      Also 2 (``PASS_COMPACT``) for a compacted command
                                                         at the slices, while the shuffle unit sees 0 and 1
op_last     Last command of its pass                     Always 1 on a compacted command
op_read     Sources this command reads                   In a compacted command a and b as the op reads them,
                                                         never c
op_mask     Slice reads the four bits of the pass's      In a compacted command the slice reads all eight bits
            half                                         of its threads
==========  ===========================================  ====================================================

Inside the top, ``cmd_pass`` widens to two bits from the scheduler to the
slices' spine copies and the scoreboard. The shuffle unit's spine copy takes
bit 0 only.

.. list-table:: Units that change, with estimated added cells
   :header-rows: 1

   * - Unit
     - File
     - Signals that change
     - Added cells
   * - Slice command decode
     - ``exu_slice.sv``
     - ``compact``, ``slice_threads``, ``capture`` (four bits),
       ``read_enable`` and ``read_row`` (``g_read``), ``rd_slice_threads``,
       ``rd_bank_c`` (a's half 1 when compacted), ``rd_bank_d``
     - 60
   * - Collectors
     - ``exu_collector.sv``
     - ``capture`` (four bits), a fourth bank select and register
       (``collected_d``, b's half 1) in each collector
     - 1,000
   * - Lane shifter
     - ``exu_slice.sv``, ``exu_lane.sv``
     - ``select_a`` and ``select_b`` of each lane, one-hot over the lane
       group's words (``words_a``, ``words_b``), ``oc_lanes``
     - 700
   * - Shift back and write port
     - ``exu_slice.sv``
     - ``lane_enable`` (lanes in use), thread masks of both halves and a
       compact flag from OC to WB, ``take_second``, ``wb_data`` (two rows),
       ``pipeline_target``, ``pipeline_data``, ``pipeline_threads``,
       ``write_data``, ``write_threads``
     - 600
   * - Instruction buffer
     - ``exu_issue_buffer.sv``
     - The compact decision after the input register, one more bit in
       each of the 16 entries, ``head_compact``
     - 70
   * - Scheduler
     - ``exu_scheduler.sv``
     - Banks of each head's first command, staged compact flag and write
       banks, the two history masks, ``hold``, ``first_command``,
       ``next_pass``, ``next_last``, ``next_read``, ``cmd_pass``
     - 120
   * - Spines, scoreboard, ID
     - ``exu_spine_slice.sv``, ``exu_scoreboard.sv``,
       ``exu_axil_regs.sv``, ``cabrera_exu.sv``
     - ``op_pass`` (now a register for each bit), ``token_start`` (pass 1
       or compacted), ``ID_VALUE``
     - 10

These are estimates, counted from the flops and select bits of the RTL
change. The fourth collector register is costed from the three that the
collectors have now (3,110 cells in Size by unit). We compare them with the
synthesized cells of signoff-3, since the placed counts add buffers and taps
that the RTL does not name. A slice adds about 2,400 cells, which is 10% of
its 24,038, and the top about 200, so the block adds about 9,800 cells to the
141,000 synthesized, or 7%. Of a slice's growth, the collectors and the lane
shifter take 1,700 cells (72%), and the shift back to the write port takes
most of the rest. About 470 flops a slice are new, mostly the fourth
collector register and the second WB row, and the slice adds about 360 um2 as
the floorplan counts it. That takes its utilization from 51% to about 54% in
the frozen 72.14 x 179.28 um outline. The top's 200 cells leave it about 370
under its ceiling of 28,000 own cells, so the top's synthesis must be checked
against that ceiling.

Three paths get longer, and the final slice's first placed timing must show
each within 5% of the period (45 ps) before routing, as in the base revision.

==========  ==================================================  ====================================================
Path        Change                                              Budget
==========  ==================================================  ====================================================
RD to OC    Each macro output bit feeds four bank selects       909 ps less the macro's 240 ps and 25 ps
            instead of three, and ten register inputs behind    uncertainty, about 600 ps for wire and selects
            them instead of eight
OC to EX1   The lane's operand select grows from three inputs   The whole cycle less uncertainty and setup, shared
            (one AO222) to nine (three AO222 and an OR3)        with the ALU
EX3 to WB   The shift back adds a two-way select where EX3      The whole cycle, with a few gates in it
            only held the result
==========  ==================================================  ====================================================

Build and verification
----------------------

The final revision is a patch in ``eco/`` that make applies to a copy of the
frozen RTL and testbench, built with the same scripts and signed off with its
own configuration, with the same limits and a ``[frozen]`` table. A project
script checks that its outlines, pins and macros match the base revision.
The cell counts, areas and paths in this section were estimated before the
final revision was synthesized. The measured ones are in the README.

The testbench's compaction cases run at the end of its masks run, and alone
with ``+test=compaction``. The first measures the issue interval of
compactable warps on two-source operations without bank conflicts. All eight
warps are enabled, and each alternates ADD r4 = r5 + r8 with mask 0x0F0F0F0F
and XOR r9 = r3 ^ r14 with mask 0xF0F0F0F0, 30 ops a warp. The ops are offered
one per warp in turn, warp 0 to warp 7, to a block that is idle at the start.
The interval is the number of cycles per op transferred at the issue port,
counted from the 40th op to the 16th before the last. The first ops fill the
instruction buffers faster than ops start, which is why the window opens late.
The run prints ``FIGURE compact_issue_interval``, which must be 2 within 3% in
the base revision and 1 within 3% in the final revision. The destinations are
part of the measure. With r4 for both ops each warp waits for its own r4, and
the interval is about 1.4 cycles.

The final revision's testbench runs on the base RTL as well, with
``+revision=base``, which expects the base's ID and intervals. The base figure
comes from that run, since the base testbench stays as it was frozen. Results
must match the reference model in both revisions, because compaction changes
no result. A checker at each slice's ``op_`` port works out the bank writes
from the commands and fails if a bank takes pipeline writes at three
consecutive edges. It also fails on a compacted command whose op the rule of
Which operations compact does not allow, or on an op that the rule allows and
that comes as two passes in the final revision.

The other compaction cases are these, each with its results checked through
the reference model:

======================================  ========================================================================
Case                                    Expected in the final revision
======================================  ========================================================================
Masks that just fit in one slice        0x5A, 0x3C, 0x66, 0xC3, 0x99 and 0x00 in each slice in turn, the other
                                        slices at 0x0F, compact (1 cycle)
Masks that just miss in one slice       0x33, 0x23, 0x13 and 0x8C in each slice in turn make the whole warp take
                                        two passes (2 cycles)
Sources                                 ADD of r5 and r8, of r5 and r5, of r5 and an immediate, and MOV of an
                                        immediate compact, SUB r9 = r4 - r6 does not (2 cycles in both revisions)
Three sources                           DOT4 with a mask that fits takes 2 cycles, also with c equal to a
Shuffles and loads between              Compacted ops with shuffles, loads and stores of the same warps between
compacted ops                           them, results as the model
Hold                                    Warps 0, 2 and 4 each start one op into r4, and warp 6 a load. Against
                                        the same stream with warp 4's op into r7, the load's first operand beat
                                        comes exactly one cycle later, both when warp 0's op is compacted and
                                        when its full mask takes two passes
One warp                                With WARP_ENABLE = 0x01, independent compacted ops of warp 0 start every
                                        2 cycles
Load returns under compacted writes     Loads of warps 1, 3, 5 and 7 into banks 0 and 2 return while warps 0,
                                        2, 4 and 6 stream compacted ops into r4, with gaps in the returns at
                                        random
Core reset                              Asserted during the interval workload. A compacted op offered before the
                                        ports open is taken at the first edge with ``issue_ready`` high
AXI reset                               Asserted alone during the interval workload, which goes on meanwhile
======================================  ========================================================================

In the base revision every one of these takes its base interval, and the hold
case shows no difference.

Spare cells
-----------

The final revision's lane slice and top carry spare cells, so that a small
logic change in either level can later be made in the metal layers alone.
They are the last change that the final revision makes to the base layers.
The shuffle unit is reused as built and has none, so a change there needs new
base layers.

The spares stand in clusters of the cells below, all RVT. The top's logic is
control, whose changes are mostly AND and OR terms of register bits and
decoded addresses, so its clusters hold a third AO22, NAND2 and INV.

=======  ======================  ======================
Master   Slice cluster           Top cluster
=======  ======================  ======================
SDFHx1   2 (see below)           2 (see below)
NAND2x1  2                       3
NOR2x1   3                       3
AO22x1   2                       3
AOI22x1  2                       2
OAI22x1  2                       2
INVx1    2                       3
BUFx2    2                       2
TIELOx1  one per 16 tied inputs  one per 16 tied inputs
=======  ======================  ======================

The kit has no two-input mux cell, so a mux is built from an AO22 (or an
AOI22 where an inverted output suits) and an INV that inverts the select. An
AO22 whose second pair stays tied low is an AND2, and an AOI22 likewise a
NAND2, and so is an OAI22 on A1 and B1. An AO22 with both inputs of a pair on
one net is an OR with an AND term. Decoding an address takes a NOR2 for each
pair of bits that must be low, so every cluster holds three NOR2s.

Every input of a spare gate is tied low through a tie cell, which drives at
most 16 inputs, and every spare output is left open. The spare gates are marked
``dont_touch``. The spare flops are clocked from the core clock's ungated
branch, with no clock gate between them and the ``clk`` port, take ``scan_en``
as their scan enable and have D tied low. They are stitched into the scan
chains by location like every other flop, so the scan shift check counts
them. They are not marked ``dont_touch``, because the clock tree builder
stops on a ``dont_touch`` flop. No spare flop is on ``axi_clk``. A spare is
named ``spare_<cluster>_<kind>_<n>``, for example ``spare_07_nand2_1``,
``spare_07_dff_0`` and ``spare_07_tie_0``.

The spares go in as a scripted stage after the first global placement and
before scan stitching, so that the flops are stitched into the chains by
location. Fixed in place from the start, they moved the level's logic in the
timing-driven placement that follows: in the final top the scheduler and the
load-return handshake came out 60 to 90 ps short after the clock tree, where
the same flow without spares met timing. So the spares leave the layout for
that placement, with every connection kept, and return to their sites once
it has run, and legalization alone makes room for them.

The tree builder would balance every spare flop with the registers, and
spares stand where few registers are, which made the first final slice's tree
up to 23 ps deeper and the top's mean clock arrival 28 ps later. So the spare
flops leave the clock net before the tree is built, and each is then hung on
the leaf net of the nearest register that no clock gate feeds. A cluster holds
its flops only where such a register stands within 15 um, so that the hanging
wire stays short. In the slice only the port registers are ungated, so there
the flops stand in the clusters beside the north and south port bands.

A cluster stands outside the macros, the partitions and their halos, the
sensor keep-out, the hard placement blockages and the bands of the port
registers. The sites are chosen from the first global placement by a greedy
cover. It takes, again and again, the candidate site with the most placed
standard cells within 40 um that no chosen cluster covers yet, until every
standard cell lies within 40 um of a cluster. Each cell then counts towards
its nearest cluster, and clusters are added where the logic is dense, each at
the site that takes the most cells from the busiest cluster, until the spares
reach 1% of the level's cells and no cluster serves more than one and a half
times its share. The stage's report for each level lists the masters placed
with their counts, the clusters, and the largest distance from a standard cell
to its nearest cluster. Cells in the one-micron rows beside a slice's outer
edge, where no cluster fits, are counted apart in that report.

The reach is set so that an ECO gate joins the existing logic through a wire
comparable to the level's ordinary nets. A small functional change can then
close timing without new base layers. The ECO's report gives the routed
length of every changed net.

ECO 1
=====

ECO 1 adds a register bit that turns compaction off, so that one mask set
serves software whether or not it has approved the final revision's issue
order. The change lies in the top's core-domain registers, its AXI4-Lite
decode and its scheduler. It is a metal-only ECO of the final top, mapped
onto the top's spare cells, and the slices and the shuffle unit are those of
the final revision. The revision is called ``eco1``.

The bit is COMPACT_OFF, bit 0 of CONTROL at byte offset 0x01C (word 0x007).
CONTROL is in the core domain like WARP_ENABLE. Its bits 31:1 read 0 and
ignore writes, and a write sets bit 0 only when ``axil_wstrb[0]`` is set. The
core reset clears it, while an AXI reset alone leaves it as it was. With the
bit clear an ``eco1`` top behaves exactly as the final revision, so the final
revision's tests and figures hold unchanged, and software that has not
approved the new issue order writes 1 before it sends work. ID keeps the
final revision's value. Software finds the register by reading 0x01C, which
is answered DECERR by the base and final revisions and OKAY by ``eco1``.

A write is applied at both ``clk`` edges of the ``axi_clk`` cycle after its
handshake, as for every core-domain register. The bit therefore changes at
the first ``clk`` edge after the handshake.

While COMPACT_OFF is 1, no op issues compacted. The instruction buffer still
decides each op's compact flag as it enters, and the bit clears the flag of
every warp's head entry at each ``clk`` edge, so an op that moves into a head
loses its flag as it enters. The scheduler reads only the heads' flags, both
where it forms the pass count and where it forms the write banks that the hold
compares, so ops already waiting in the instruction buffers are covered too.
The heads are clear after the second edge after the handshake, the one at
which ``axil_bvalid`` rises. A pick reads the flags as they were before its
edge, so every pick from the third edge on issues the op as in the base
revision: in two passes, so that a two-source op without bank conflicts takes
2 cycles. A pick at the first or second edge may still issue an op compacted,
and an op picked before that completes as it was issued.

The flag is cleared at the heads rather than gated at the pick because the
pick's paths have no time for another gate. A change made in metal alone
cannot resize the pick's logic, and in the final top its worst paths keep
only a few ps, while the heads' flag flops take their next state with more
than 130 ps to spare. The cost is that an op which waited at a head while the
bit was set stays two-pass after the bit is cleared, and so does an op that
moves into a head at the edge at which the bit clears, since the head takes
the bit's value from before that edge. The op behind it in the same buffer
keeps its flag until it reaches the head, and ops that reach a head after
that edge compact again.

In the RTL the flop ``compact_off`` sits in ``exu_core_regs``, and the
instruction buffer clears the heads' flags. The AXI side sends a CONTROL
write to the core as ``core_write_valid`` with ``core_write_select`` all
zero, a code that no other register uses, and decodes word 0x007 for reads
and responses. Like the final revision, ``eco1``
is a pair of patches in ``eco/`` that make applies after the final
revision's, and ``make eco1-bench`` runs every bench run of the revision on
the patched copy.
