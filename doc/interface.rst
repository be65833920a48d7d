===================================
Cabrera-EXU interface specification
===================================

Cabrera-EXU takes decoded warp operations on its west edge, sends memory
operands to the load-store unit (LSU) and takes load data back on its south
edge, and has a small AXI4-Lite register file for software. Everything except
the AXI4-Lite registers runs on ``clk``. This document covers what can be seen
at the pins of the top level (``cabrera_exu``) and of its two partitions, and
what happens when two requests meet on one register, bank or port. How the
block reaches that behaviour is described in the Cabrera-EXU specification.

Throughout, a thread ``t`` (0 to 31) belongs to slice ``s = t / 8``, half (or
pass) ``p = (t / 4) mod 2`` and row position ``j = t mod 4``.

Top-level ports
===============

A budget is the share of the clock period taken outside the block. An input
with a 360 ps budget arrives 360 ps after the rising edge at the pin, and an
output with a 360 ps budget must be stable at the pin 360 ps before the next
rising edge. Every ready signal is driven from a flop or lands in one.

================  ===  =====  =========  ======  =====================================================
Port              Dir  Width  Clock      Budget  Meaning
================  ===  =====  =========  ======  =====================================================
clk               in   1                         Core clock, 909 ps (1.1 GHz)
axi_clk           in   1                         AXI4-Lite clock, 1818 ps, ``clk`` divided by 2
rst_n             in   1      async              Core-domain reset, active low
axi_rst_n         in   1      async              AXI-domain reset, active low
issue_valid       in   1      clk        360 ps  A decoded op is offered on ``issue_op``
issue_ready       out  8      clk        360 ps  Bit ``w`` is high when warp ``w``'s instruction buffer can take an op
issue_op          in   96     clk        360 ps  Decoded op (see Decoded operation)
axil_awvalid      in   1      axi_clk    800 ps  Write address valid
axil_awready      out  1      axi_clk    800 ps  Write address ready
axil_awaddr       in   12     axi_clk    800 ps  Write byte address
axil_wvalid       in   1      axi_clk    800 ps  Write data valid
axil_wready       out  1      axi_clk    800 ps  Write data ready
axil_wdata        in   32     axi_clk    800 ps  Write data
axil_wstrb        in   4      axi_clk    800 ps  Write byte strobes
axil_bvalid       out  1      axi_clk    800 ps  Write response valid
axil_bready       in   1      axi_clk    800 ps  Write response ready
axil_bresp        out  2      axi_clk    800 ps  Write response
axil_arvalid      in   1      axi_clk    800 ps  Read address valid
axil_arready      out  1      axi_clk    800 ps  Read address ready
axil_araddr       in   12     axi_clk    800 ps  Read byte address
axil_rvalid       out  1      axi_clk    800 ps  Read data valid
axil_rready       in   1      axi_clk    800 ps  Read data ready
axil_rdata        out  32     axi_clk    800 ps  Read data
axil_rresp        out  2      axi_clk    800 ps  Read response
ld_ret_valid      in   1      clk        450 ps  A load-return beat is offered
ld_ret_ready      out  1      clk        450 ps  The block can take a beat at the next edge
ld_ret_data       in   512    clk        450 ps  Bits ``128s+32j+31:128s+32j`` carry thread ``8s+4p+j``
ld_ret_reg        in   5      clk        450 ps  Destination register
ld_ret_warp       in   3      clk        450 ps  Warp
ld_ret_pass       in   1      clk        450 ps  Half ``p`` that the beat carries
ld_ret_mask       in   16     clk        450 ps  Bit ``4s+j`` enables the write of thread ``8s+4p+j``
lsu_op_valid      out  1      clk        410 ps  An operand beat is on the port
lsu_op_ready      in   1      clk        410 ps  The LSU takes the beat at this edge
lsu_op_data       out  512    clk        410 ps  Same layout as ``ld_ret_data``
lsu_op_reg        out  5      clk        410 ps  ``dst`` of a load, ``src_b`` of a store
lsu_op_warp       out  3      clk        410 ps  Warp
lsu_op_pass       out  1      clk        410 ps  Half ``p`` that the beat carries
lsu_op_mask       out  16     clk        410 ps  Active threads of that half, same layout as ``ld_ret_mask``
lsu_op_kind       out  2      clk        410 ps  0 load address, 1 store address, 2 store data
scan_en           in   1                         Scan shift enable, constant in each mode
scan_in           in   58     shift      3 ns    Scan chain inputs (see Scan)
scan_out          out  58     shift      3 ns    Scan chain outputs
================  ===  =====  =========  ======  =====================================================

The data fields of the load-return and operand ports are meaningful only when
their valid signal is high. Slice ``s`` owns bits ``128s`` to ``128s+127`` of
both data buses and bits ``4s`` to ``4s+3`` of both masks, so each slice's
share of the south edge lies directly below it.

Decoded operation
=================

``issue_op`` carries one warp operation.

=======  =======  ===========================================================
Bits     Field    Meaning
=======  =======  ===========================================================
2:0      warp     Warp number, which also selects the ``issue_ready`` bit
6:3      opcode   Operation, see the opcode table
11:7     dst      Destination register
16:12    src_a    Source a
21:17    src_b    Source b
26:22    src_c    Source c
27       use_imm  ALU operations take ``imm`` as b, and MOV takes it as its value
31:28             Reserved, ignored
63:32    imm      32-bit immediate, or the shuffle parameters for SHFL
95:64    mask     Active mask, bit ``t`` for thread ``t``
=======  =======  ===========================================================

All arithmetic is 32-bit two's complement and wraps. Byte ``i`` of a value is
bits ``8i+7:8i``. A source that an opcode does not read may hold any value,
and ``use_imm`` is ignored by every opcode other than the ALU operations and
MOV.

====  =====  ============  =====  =================================================================
Code  Name   Reads         Dst    Result for each active thread
====  =====  ============  =====  =================================================================
0     ADD    a, b          yes    a + b
1     SUB    a, b          yes    a - b
2     AND    a, b          yes    a AND b
3     OR     a, b          yes    a OR b
4     XOR    a, b          yes    a XOR b
5     SHL    a, b          yes    a shifted left by b[4:0]
6     SHR    a, b          yes    a shifted right by b[4:0], zeros in
7     SRA    a, b          yes    a shifted right by b[4:0], sign in
8     MIN    a, b          yes    Signed minimum of a and b
9     MAX    a, b          yes    Signed maximum of a and b
10    MOV    a             yes    ``imm`` when ``use_imm`` is set, else a
11    DOT4   a, b, c       yes    c + sum over i of sext(a byte i) * sext(b byte i)
12    DOT4U  a, b, c       yes    c + sum over i of zext(a byte i) * zext(b byte i)
13    SHFL   a (b in IDX)  yes    Register a of the source thread (see Shuffle)
14    LD     a             later  Load from the address in a, written by the load return
15    ST     a, b          no     Store b at the address in a
====  =====  ============  =====  =================================================================

With ``use_imm`` set, operations 0 to 9 read only a and use the whole of
``imm`` as b, and MOV reads no register. A thread whose mask bit is 0 keeps its
destination unchanged, but its sources are still read, so a shuffle can take a
value from an inactive thread and a memory operation still carries the
inactive threads' values on the operand port.

Shuffle
-------

SHFL takes its parameters from ``imm``: the lane value ``v = imm[4:0]``, the
width code ``imm[10:8]`` and the mode ``imm[13:12]``. The width ``W`` is
``2^code`` for codes 0 to 5 and 32 for codes 6 and 7, so the warp is split
into segments of ``W`` threads. For a destination thread ``L`` let
``seg = L AND NOT (W-1)`` and ``pos = L AND (W-1)``. In IDX mode each thread
names its own source: ``i(L)`` is bits 4:0 of register b of thread ``L``, and
``v`` is not used. The other modes do not read register b. The source thread
is then:

====  =====  ============================================================
Mode  Name   Source thread of destination ``L``
====  =====  ============================================================
0     IDX    ``seg OR (i(L) AND (W-1))``
1     UP     ``L - v`` if ``pos >= v``, else ``L``
2     DOWN   ``L + v`` if ``pos + v < W``, else ``L``
3     BFLY   ``L XOR v`` if ``v AND NOT (W-1)`` is 0, else ``L``
====  =====  ============================================================

For example, DOWN with ``v = 1`` and code 2 (``W = 4``) gives thread 3 its own
value and thread 2 the value of thread 3. IDX with code 6 and register b of
thread ``L`` holding ``31 - L`` reverses the warp, and with every b holding 5 it
broadcasts thread 5. With code 3 (``W = 8``) and b holding 13 in every thread,
each thread takes thread 5 of its own segment, so thread 9 takes thread 13
and thread 21 its own value. BFLY with ``v = 16`` and ``W = 32``
exchanges the two halves of the warp, while the same ``v`` with ``W = 8``
leaves every thread with its own value.

Issue port
==========

An op transfers at a rising edge of ``clk`` when ``issue_valid`` is high and
``issue_ready[w]`` is high, where ``w = issue_op[2:0]``. Each warp has an
instruction buffer of two ops, and ``issue_ready[w]`` is high only when that
buffer has room for one more op at the next edge, counting a transfer at the
current edge, so a transferred op is never lost. A warp whose buffer is full
therefore never blocks another warp. The block samples ``issue_op`` only at an
edge where a transfer takes place, so the source may hold, change or withdraw
an op that was not taken. An op transferred at edge ``t`` enters its warp's
buffer at ``t+1`` and can be picked at ``t+2`` at the earliest.

Ops of one warp take effect in the order in which they were transferred. Ops
of different warps are independent, and their relative order is free. The
block's scoreboard holds back any op whose sources or destination are still
pending, so results are those of running each warp's ops one after another.
A warp whose bit in WARP_ENABLE is 0 still fills its buffer, but none of its
ops starts until the bit is set again.

Load return
===========

A beat transfers at a rising edge of ``clk`` when ``ld_ret_valid`` and
``ld_ret_ready`` are both high. ``ld_ret_ready`` comes from a flop, can fall
at any edge, and falls before any of the block's load-return queues could
overflow. The block takes at most one beat per cycle and samples the beat
only at a transfer edge.

A beat writes half ``ld_ret_pass`` of register ``ld_ret_reg`` of warp
``ld_ret_warp``. Thread ``8s+4p+j`` takes bits ``128s+32j+31:128s+32j`` when
mask bit ``4s+j`` is set and keeps its old value otherwise.

The LSU must answer every load with exactly two beats, one for each half,
even when a half has no active thread. The two beats of one load may arrive in
either order and may interleave with the beats of other loads in any way. The
load's destination stays pending until both halves have been written, and an
op that reads it or writes it is held back until then. The LSU must not send a
beat for a register that has no load pending. Such a beat is written like any
other, but it can release a later load's destination before that load's data
has arrived.

Operand port
============

Every LD and ST sends its operands out through a queue of eight beats. The
head of the queue drives the ``lsu_op_*`` pins from flops, and a beat leaves
at a rising edge where ``lsu_op_valid`` and ``lsu_op_ready`` are both high.
While ``lsu_op_ready`` is low the beat on the pins stays unchanged. The LSU
can hold ready low for any number of cycles and no beat is lost, because the
scheduler issues a memory operation only when the queue has room for all of
its beats.

A warp whose next op is a load or store that waits only for room keeps its
turn. While it waits, no other warp's load or store starts, although their
ALU, dot-product and shuffle ops do. A store among streaming loads of other
warps therefore starts within one round of the eight warps plus the few tens
of cycles that its four beats of room take to free. The Cabrera-EXU
specification (Read schedule and issue interval) gives the exact rule.

=====  =========  ================  ==============================================
Op     Beat       ``lsu_op_kind``   ``lsu_op_data`` and ``lsu_op_reg``
=====  =========  ================  ==============================================
LD     1          0 load address    Half 0 of source a, ``reg`` = dst
LD     2          0 load address    Half 1 of source a, ``reg`` = dst
ST     1          1 store address   Half 0 of source a, ``reg`` = src_b
ST     2          1 store address   Half 1 of source a, ``reg`` = src_b
ST     3          2 store data      Half 0 of source b, ``reg`` = src_b
ST     4          2 store data      Half 1 of source b, ``reg`` = src_b
=====  =========  ================  ==============================================

``lsu_op_pass`` gives the half, ``lsu_op_warp`` the warp, and
``lsu_op_mask`` the op's active bits for that half. Every beat leaves even
when its mask is all zero, and it carries the values of the inactive threads
as well, which the LSU must ignore. Beats leave in the order in which their
ops were issued, and the beats of two ops never interleave. Kind 3 is never
sent.

AXI4-Lite registers
===================

The AXI4-Lite port runs on ``axi_clk`` with a 12-bit byte address and 32-bit
data, without the protection signals. The slave handles one write and one
read at a time, and a read and a write may be in progress together.

A write is taken only when ``axil_awvalid`` and ``axil_wvalid`` are both
high. ``axil_awready`` and ``axil_wready`` rise together, so both handshakes
complete at the same edge. The slave then asserts ``axil_bvalid`` and takes no
other write until the response handshake (``axil_bvalid`` and
``axil_bready``). A read is taken when ``axil_arvalid`` is high and no read is
outstanding. Its data and response are held on ``axil_rdata`` and
``axil_rresp`` until the read data handshake.

A read returns the register as it was just before the edge of its address
handshake, except that STATUS.idle shows the idle conditions of one ``clk``
cycle earlier (see Register map). A write takes effect at the edge of its
handshake for registers in the AXI domain, and at both ``clk`` edges of the
following ``axi_clk`` cycle for registers in the core domain. Reads and writes
therefore touch the registers in the order of their handshakes, and a read and
a write whose handshakes complete at the same edge on one register return the
old value. Because a core-domain write is held for a whole ``axi_clk`` cycle
and applying it twice gives the same result, the block does not need to know
which ``clk`` edge is aligned with ``axi_clk``.

Register map
------------

Addresses are decoded on bits 11:2, and bits 1:0 are ignored.

======  ===========  ==============  ===========  ===========  ================================================
Offset  Name         Access          Domain       Reset value  Content
======  ===========  ==============  ===========  ===========  ================================================
0x000   ID           RO              AXI          0xCAB0E001   Block identifier
0x004   STATUS       RO              AXI          0x00000000   Bit 0 core_ready, bit 1 idle, other bits 0
0x008   SCRATCH      RW              AXI          0x00000000   Free for software, written byte by byte
0x010   WARP_ENABLE  RW              core         0x000000FF   Bit ``w`` lets warp ``w`` issue, bits 31:8 read 0
0x014   ISSUE_COUNT  RO, write 0     core         0x00000000   Ops issued since reset or the last clear, wraps
0x018   CYCLE_COUNT  RO, write 0     core         0x00000000   ``clk`` cycles since reset or the last clear, wraps
0x01C   CONTROL      RW, eco1 only   core         0x00000000   Bit 0 COMPACT_OFF, bits 31:1 read 0
======  ===========  ==============  ===========  ===========  ================================================

SCRATCH takes each byte whose ``axil_wstrb`` bit is set. WARP_ENABLE takes
bits 7:0 when ``axil_wstrb[0]`` is set and ignores the rest. Any write to
ISSUE_COUNT or CYCLE_COUNT clears it, whatever the data and strobes. A write to
ID or STATUS is answered OKAY and changes nothing.

CONTROL exists only in revision ``eco1``, ECO 1 of the final revision. The
base and final revisions answer DECERR at 0x01C, as at any other offset not
listed, and ``eco1`` keeps the final revision's ID, so software finds CONTROL
by reading 0x01C. Like WARP_ENABLE, CONTROL takes bit 0 only when
``axil_wstrb[0]`` is set. While COMPACT_OFF is 1, no op runs in one pass (see
Final revision), ops already waiting in the instruction buffers included, and
every op runs as in the base revision. The block chooses an op at least one
cycle before it starts it, and the bit applies to the ops chosen after the
edge at which ``axil_bvalid`` rises. An op that was first in its warp's
instruction buffer while the bit was set runs in two passes even if the bit
is cleared before it is chosen, and so does an op that becomes first at the
edge at which the cleared bit takes effect. The bit resets to 0, so a block that software
never writes runs as the final revision. Software that wants the base
revision's issue order writes 1 before it sends work, and again after every
core reset, which clears the bit while an AXI reset alone does not.

STATUS.core_ready is 1 when the core domain is out of reset and its ports are
open, and it is the bit that decides whether a core-domain access is served.
STATUS.idle is 1 when the core is out of reset, every instruction buffer is
empty, no op is in the pipeline, no destination is pending in the scoreboard
(loads awaiting their return included), the load-return queues are empty and
the operand queue is empty.

STATUS.idle is registered, so a read shows the idle conditions as they were
one ``clk`` cycle before its handshake edge, and idle follows core_ready by one
``clk`` cycle as a core reset takes hold and as it ends. On an idle block, for
example, a read whose handshake is at the ``clk`` edge after an op's transfer
still reads 0x3. As a core reset takes hold on an idle block, a read at the
first ``clk`` edge that sees core_ready 0 reads 0x2, and later reads return 0
until the release. After the release, a read at the first ``clk`` edge that
sees core_ready 1 reads 0x1, and an idle block reads 0x3 from the next edge on.

ISSUE_COUNT counts an op once, when the scheduler starts it. CYCLE_COUNT
counts the ``clk`` edges after the one at which STATUS.core_ready rises. A clear is
applied at both ``clk`` edges of the ``axi_clk`` cycle after the write
handshake, and takes priority over a count at those edges, so an op started at
either edge is not counted. For example, with the write handshake at
``axi_clk`` edge 0, CYCLE_COUNT reads 0 for a read handshake at edge 1, 1 at
edge 2 and 3 at edge 3.

=======================================================  =================  =============
Access                                                   Response           Read data
=======================================================  =================  =============
Listed register, core out of reset                       OKAY (0b00)        Register
AXI-domain register while the core domain is in reset    OKAY (0b00)        Register
Core-domain register while STATUS.core_ready is 0        SLVERR (0b10)      0
Offset not listed                                        DECERR (0b11)      0
=======================================================  =================  =============

An access that gets SLVERR or DECERR changes nothing. The response is decided
at the handshake edge. If the core domain enters reset after that edge, the
response is delivered as decided and stays unchanged until its handshake, as
the protocol requires, and the reset then returns the register to its reset
value.

Resets
======

Each clock domain has its own reset. ``rst_n`` resets the core domain (every
flop on ``clk``, both partitions included) and ``axi_rst_n`` resets the AXI
domain. Both are asynchronous and active low at the pins. The core reset
passes through a two-flop synchronizer on ``clk``. The AXI reset takes hold as
soon as ``axi_rst_n`` falls and is released through a two-flop synchronizer on
``axi_clk``. Each must be held low for at least 16 cycles of its own clock.

A core reset empties the instruction buffers, the scoreboard, the pipeline,
the load-return queues and the operand queue, and sets WARP_ENABLE to 0xFF and
both counters to 0. The register file is made of SRAM macros and is not reset,
so every register of every warp is undefined after a core reset until it is
written. ``issue_ready``, ``ld_ret_ready`` and ``lsu_op_valid`` are low from
the fourth ``clk`` edge after ``rst_n`` falls at the latest. STATUS.core_ready
reads 0, and a core-domain access gets SLVERR, from a handshake at the fourth
``clk`` edge after ``rst_n`` falls at the latest. After ``rst_n`` rises the
top releases its partitions first and its own logic eight cycles later, at the
edge where STATUS.core_ready rises, and the ready signals rise one edge after
that. A testbench should wait for the ready signals rather than count these
cycles. An op or beat offered in the first cycle in which its ready is high is
taken and handled normally. Nothing of an op that the reset cut short remains,
so the first ops after a core reset keep the timing of the Cabrera-EXU
specification (Read schedule and issue interval) wherever the reset fell.

An AXI reset alone leaves the core executing and all core-domain registers
unchanged. It clears SCRATCH and drops any outstanding AXI4-Lite transfer
without a response, so the AXI4-Lite master must be reset together with the
AXI domain. A core-domain write that is accepted but not yet answered when
``axi_rst_n`` falls may or may not take effect, and its response is dropped.

When ``axi_rst_n`` falls, ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` go low at once, without waiting for an
``axi_clk`` edge, and they stay low at every ``axi_clk`` edge while
``axi_rst_n`` is low. The synchronized reset releases at the second
``axi_clk`` edge after ``axi_rst_n`` rises, and from the first ``axi_clk``
edge after that the slave takes accesses normally.

==============  ===========================  ==================================  ===================  ======================
Port            During core reset            After core reset                    During AXI reset     After AXI reset
==============  ===========================  ==================================  ===================  ======================
issue_ready     0                            0xFF                                Unaffected           Unaffected
ld_ret_ready    0                            1                                   Unaffected           Unaffected
lsu_op_valid    0                            0 until a memory op                 Unaffected           Unaffected
axil_awready    Served                       Served                              0                    Served
axil_wready     Served                       Served                              0                    Served
axil_arready    Served                       Served                              0                    Served
axil_bvalid     Served                       Served                              0                    0 until a write
axil_rvalid     Served                       Served                              0                    0 until a read
STATUS          Reads 0, idle a cycle later  core_ready 1, idle 1 a cycle later  Not accessible       Reflects the core
CONTROL (eco1)  SLVERR                       COMPACT_OFF 0                       Not accessible       Unchanged
==============  ===========================  ==================================  ===================  ======================

"Served" means the AXI4-Lite port works normally, with the responses of the
register map. A core reset in the middle of a store can leave the LSU with
address beats whose data beats never come, and load-return beats in flight
at the reset are lost, so the LSU must be reset together with the core.

Where requests meet
===================

================================================================  ============================================================
Case                                                              Outcome
================================================================  ============================================================
Load-return write and a pipeline write on one bank at one edge    The pipeline write goes ahead and the load-return entry waits in its bank's queue
Shuffle result and lane result on one bank write port             Cannot happen, because every op writes half ``p`` a fixed 7 edges after its last pass-``p`` command, one command per cycle
Two load-return beats for one bank                                Written in order of acceptance
Load-return beat and an op that reads or writes that register     The op is held back until both halves of the load are written
Load-return beat for a register with no load pending              Written like any other beat (the LSU must not send it)
Op offered for a warp whose buffer is full                        No transfer
Op transfer and scheduler pick on one warp's buffer at one edge   Both take place
Two ops of one warp                                               Take effect in transfer order
Ops of different warps                                            Order free
Write to WARP_ENABLE while a warp's op is chosen or starting      WARP_ENABLE takes the new value at the first ``clk`` edge after the write handshake. An op chosen before then starts and completes, and later ops follow the new value
Two AXI4-Lite writes                                              Serialized in order of acceptance
AXI4-Lite read and write on one register, handshakes at one edge  The read returns the old value
AXI4-Lite read and write on one register at different edges       The later handshake sees the earlier one's effect
Counter clear and a count at one edge                             The clear wins
Core-domain access while STATUS.core_ready is 0                   SLVERR, read data 0, no effect
Core reset after an access is accepted                            Response as decided at acceptance, register then reset
Any access while the AXI domain is in reset                       Not accepted (all ready and valid outputs low from the fall of ``axi_rst_n``)
CONTROL (eco1) set while ops that can run in one pass wait        Ops chosen after the edge at which ``axil_bvalid`` rises run in two passes, and an op chosen before completes in one pass
CONTROL (eco1) cleared while such ops wait                        Ops that were first in their warp's buffer while the bit was set, or became first as it cleared, run in two passes, and the others run in one pass again
CONTROL (eco1) written while the core domain is in reset          SLVERR, no effect
CONTROL (eco1) written while the AXI domain is in reset           Not accepted (all ready and valid outputs low)
CONTROL (eco1) accessed in the first cycle after the core reset   SLVERR, read data 0 and no effect until STATUS.core_ready is 1, then OKAY
CONTROL (eco1) accessed in the first cycle after the AXI reset    Served normally
CONTROL (eco1) written with ``axil_wstrb[0]`` clear               OKAY, no change
``lsu_op_ready`` low while a beat is on the port                  The beat stays, the queue fills, and memory ops wait for room
Next warp in turn has a load or store that waits only for room    No other warp's load or store starts until it has started, and other ops go on
================================================================  ============================================================

Scan
====

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns, and the scan
pins have 3 ns of the cycle outside the block. In functional mode
``scan_en`` is 0, the scan inputs and outputs keep a 100 ps budget, because
no tester drives or samples them there. Chain 57 is timed against
``axi_clk`` and the others against ``clk``. Each chain stays inside one level
and one clock domain, and each ends on its own pair of top-level pins.

=========  ==========  =====================================
Bits       Chains      Level and domain
=========  ==========  =====================================
9:0        10          ``u_slice0``
19:10      10          ``u_slice1``
29:20      10          ``u_slice2``
39:30      10          ``u_slice3``
45:40      6           ``u_shuffle``
56:46      11          Top, ``clk`` domain
57         1           Top, ``axi_clk`` domain
=========  ==========  =====================================

Partition ports
===============

All partition ports run on ``clk``, and every one except ``clk`` lands in a
flop or is driven by one within a few microns of its pin. Except for ``clk``,
``op_slice``, the scan ports and the slice's load-return inputs, each runs
from a flop in one level to a flop in another and is budgeted with 70% of the
period (636 ps) outside the partition, which leaves 273 ps inside the
partition at each end and 364 ps for the top-level route between them. The slice's load-return
inputs come from the top's pins with no register between, and get 540 ps
outside for the data and mask and 700 ps for the valid, pass, reg and warp
fields. ``scan_in`` and ``scan_out`` are unused and tied to 0 in the RTL, and
the chains are stitched in layout. They keep 636 ps in functional mode and
4 ns of the 10 ns cycle in shift mode. The edges named below are those of the
pipeline tables in the Cabrera-EXU specification, where ``T`` is the edge at
which a partition's ``op_`` port register loads a command, and ``A`` is the
edge at which the top accepts a load-return beat.

Lane slice (exu_slice)
----------------------

==================  ===  =====  ======  ==============================================================
Port                Dir  Width  Budget  Meaning
==================  ===  =====  ======  ==============================================================
clk                 in   1              Core clock
rst_n               in   1      636 ps  Synchronous reset from the top's sequencer, active low
op_valid            in   1      636 ps  A command is present
op_last             in   1      636 ps  Last command of its pass
op_use_imm          in   1      636 ps  ``use_imm`` of the op
op_opcode           in   4      636 ps  Opcode
op_warp             in   3      636 ps  Warp
op_pass             in   2      636 ps  Half 0 or 1, 2 for a compacted pass (final revision), 3 unused
op_read             in   3      636 ps  Sources read by this command (bit 0 a, bit 1 b, bit 2 c)
op_src_a            in   5      636 ps  Source a
op_src_b            in   5      636 ps  Source b
op_src_c            in   5      636 ps  Source c
op_dst              in   5      636 ps  Destination
op_imm              in   32     636 ps  Immediate
op_mask             in   32     636 ps  The whole warp's active mask
op_slice            in   2              Slice number, tied by the top
shf_src_valid       out  1      636 ps  A source row for the shuffle, loaded at ``T+2``
shf_src_pass        out  1      636 ps  Half of that row
shf_src_data        out  128    636 ps  Register a of the slice's four threads of that half
shf_src_index       out  20     636 ps  Bits 4:0 of register b of those threads, thread ``j`` at ``5j+4:5j``
shf_dst_valid       in   1      636 ps  A shuffled row for this slice
shf_dst_pass        in   1      636 ps  Half of that row
shf_dst_data        in   128    636 ps  Results for the slice's four threads of that half
ld_ret_valid        in   1      700 ps  The top's accept of a beat, sampled at edge ``A``
ld_ret_pass         in   1      700 ps  Half
ld_ret_reg          in   5      700 ps  Register
ld_ret_warp         in   3      700 ps  Warp
ld_ret_mask         in   4      540 ps  Write enables of the slice's four threads
ld_ret_data         in   128    540 ps  The slice's share of the beat
ld_ret_done_valid   out  1      636 ps  A load-return entry was written at the previous edge
ld_ret_done_bank    out  2      636 ps  Bank of that entry
ld_ret_done_reg     out  5      636 ps  Register of that entry
ld_ret_done_warp    out  3      636 ps  Warp of that entry
ld_ret_done_pass    out  1      636 ps  Half of that entry
lsu_op_valid        out  1      636 ps  An operand beat, loaded at ``T+2``
lsu_op_pass         out  1      636 ps  Half
lsu_op_kind         out  2      636 ps  Beat kind as on the top's port
lsu_op_reg          out  5      636 ps  Register as on the top's port
lsu_op_warp         out  3      636 ps  Warp
lsu_op_mask         out  4      636 ps  Active bits of the slice's four threads
lsu_op_data         out  128    636 ps  The slice's share of the beat
scan_en             in   1              Scan shift enable
scan_in             in   10             Scan chain inputs
scan_out            out  10             Scan chain outputs
==================  ===  =====  ======  ==============================================================

Within a 128-bit row, position ``j`` is bits ``32j+31:32j`` and belongs to
thread ``8s+4p+j``. A slice uses bits ``8s+7:8s`` of ``op_mask``, picked by
``op_slice``.

A slice writes a shuffled row only when ``shf_dst_valid`` is set, and takes
the row's register, warp, half and threads from the command that it issued,
so it does not read ``shf_dst_pass``. The base revision issues no compacted
pass, and the slice does not read ``op_pass[1]`` either.

Shuffle unit (exu_shuffle)
--------------------------

The shuffle unit takes its crossbar control from ``op_``, which the top
drives only for SHFL commands, and its source rows from the four
``shf_srcN_`` ports. Port group ``N`` connects to slice ``N``.

==================  ===  =====  ======  ==============================================================
Port                Dir  Width  Budget  Meaning
==================  ===  =====  ======  ==============================================================
clk                 in   1              Core clock
rst_n               in   1      636 ps  Synchronous reset from the top's sequencer, active low
op_valid            in   1      636 ps  A SHFL command is present
op_last             in   1      636 ps  Last command of its pass
op_opcode           in   4      636 ps  Opcode (SHFL)
op_pass             in   2      636 ps  Half
op_imm              in   14     636 ps  ``imm[13:0]`` of the op
shf_srcN_valid      in   1      636 ps  Source row from slice ``N``
shf_srcN_pass       in   1      636 ps  Half of that row
shf_srcN_data       in   128    636 ps  Register a of threads ``8N+4p`` to ``8N+4p+3``
shf_srcN_index      in   20     636 ps  Source index ``i(L)`` of those threads, thread ``8N+4p+j`` at ``5j+4:5j``
shf_dstN_valid      out  1      636 ps  Result row for slice ``N``
shf_dstN_pass       out  1      636 ps  Half of that row
shf_dstN_data       out  128    636 ps  Results for threads ``8N+4p`` to ``8N+4p+3``
scan_en             in   1              Scan shift enable
scan_in             in   6              Scan chain inputs
scan_out            out  6              Scan chain outputs
==================  ===  =====  ======  ==============================================================

The unit sets ``shf_dstN_valid`` for a row only when all eight source rows of
its shuffle, both passes from all four slices, arrived with the pass that the
commands expect. It reads ``shf_srcN_index`` only in IDX mode, where the
slices load it from register b, and it does not read the reserved bits 7:5
and 11 of ``op_imm``, nor bits 4:0 in IDX mode.

Final revision
==============

The final revision runs some divergent ops in a single pass, which the
Cabrera-EXU specification calls a compacted pass. Every port keeps
its protocol, and every result is the same as in the base revision. What
differs is how soon ops start, the value of ID, and the pass code on the
slices' ``op_pass`` port.

Ops that run in one pass
------------------------

An op runs in one pass when all of these hold:

* its opcode is 0 to 10 (the ALU operations and MOV),
* for every slice ``s``, at most two of mask bits ``8s``, ``8s+1``, ``8s+4``
  and ``8s+5`` are set, and at most two of bits ``8s+2``, ``8s+3``, ``8s+6``
  and ``8s+7``,
* it reads at most two distinct registers, and if it reads two, their numbers
  differ in bit 0.

Such an op takes one cycle of the issue path instead of two. ADD r4 = r5 + r8
with mask 0x0F0F0F0F runs in one pass, while the same op with mask
0x33333333, or with sources r4 and r6, runs in two. DOT4, DOT4U, SHFL, LD and
ST always run as in the base revision.

Issue order
-----------

In both revisions the ops of one warp take effect in transfer order, and the
relative order of ops of different warps is free. The final revision changes
only the timing and the interleaving of the starts.

==========================  ==================================  ==============================================
Seen at                     Base revision                       Final revision
==========================  ==================================  ==============================================
ID                          0xCAB0E001                          0xCAB0E002
Op starts (ISSUE_COUNT)     At most one every 2 cycles          At most one per cycle, while the ops run in
                                                                one pass
Starts of one warp          At least 2 cycles apart             At least 2 cycles apart
Order of starts             Round robin over ready warps, and   Same rule, and a start can come one cycle
                            a load or store that waits only     late (see below)
                            for room keeps its warp's turn
``issue_ready``             As in Issue port                    Same rule
Operand port                Beats in issue order                Unchanged, because LD and ST never run in one
                                                                pass
Load return                 As in Load return                   Unchanged
==========================  ==================================  ==============================================

A start is one cycle late when the commands loaded at the two edges before
it and the op's first command would all write one register bank, which can
only follow ops that run in one pass. The edge that the late start leaves
empty counts as an edge without a write, so the op starts at the next edge.
The op has already been chosen, so no warp is passed over. The first op after a
core reset is never late.

An op leaves its warp's instruction buffer when it starts, and the next op of
that warp can start two cycles later at the earliest. With only warp 0
enabled, its independent one-pass ops start every 2 cycles.

A memory op of one warp can reach the operand port sooner after another
warp's ops than in the base revision, but its beats, their order and their
contents are unchanged. Software tells the base and final revisions apart by
the value of ID. The final revision has no control to turn the one-pass issue
off, and revision ``eco1`` adds one (CONTROL in the register map).

Added cases where requests meet
-------------------------------

The cases of Where requests meet hold in the final revision too, and these
are added:

=================================================================================  ===========================================================
Case                                                                               Outcome
=================================================================================  ===========================================================
One-pass op's two bank writes and a load-return entry for either bank at one edge  The pipeline writes go ahead and the entry waits in its bank's queue
One-pass op writes and shuffle or lane writes on one bank                          Cannot happen, because both halves of a one-pass op are written 7 edges after its single command, one command per cycle
Start that would give a bank its third pipeline write at consecutive edges         The start is one cycle late, at the next edge, and the order is unchanged
One-pass op that reads or writes a register with a load pending                    Held back until both halves of the load are written, as in the base revision
=================================================================================  ===========================================================

Slice ports
-----------

A one-pass op reaches each slice as a single command with ``op_pass`` = 2 and
``op_last`` = 1. ``op_read`` sets bit 0 and bit 1 as the op reads a and b,
and never bit 2. The slice reads ``op_pass[1]`` and uses all eight bits of
its threads in ``op_mask``. The ``shf_src_``, ``shf_dst_``, ``ld_ret_`` and
``lsu_op_`` ports never carry a one-pass command and behave as in the base
revision. The shuffle unit's ports are unchanged, and its ``op_pass`` is
still 0 or 1.
