=============================
Cabrera-EXU integration notes
=============================

Cabrera-EXU is delivered as one hard block, ``cabrera_exu``, with its two
partitions (``exu_slice`` four times and ``exu_shuffle`` once) inside it. The
chip sees a rectangle with its signal pins on the west and south edges, a
supply mesh on M8 and M9, and a keep-out for the core's droop detector and
thermal sensor. These notes give what the chip must provide and what it can
rely on. Port behaviour is specified in the Cabrera-EXU interface
specification, and the outline and its derivation in the Cabrera-EXU
specification (section Floorplan).

Clocks
======

==========  ========  =========  ================================================
Pin         Period    Shift      Source
==========  ========  =========  ================================================
clk         909 ps    10 ns      Core clock
axi_clk     1818 ps   10 ns      ``clk`` divided by 2 outside the block
==========  ========  =========  ================================================

The divider sits in the chip, not in the block. Every rising edge of
``axi_clk`` must coincide with a rising edge of ``clk`` at the block's pins.
The block times the paths between the two domains as synchronous paths with
these edges coincident, and it has no synchronizer between them. The chip's
clock tree must therefore deliver both pins from one balanced tree, with
their common edges aligned to within the block's hold uncertainty of 8 ps. A
larger skew must be passed to the block owner, who adds it to the
inter-clock uncertainty and re-times the block.

The block does not need to know which ``clk`` edge is aligned with
``axi_clk``, so the divider may start in either phase after power-up or a
chip reset. In shift mode both pins run at 10 ns, and their chains are
separate, so their relative phase does not matter there.

Both clocks must run while their resets are held, because the block's flops
reset synchronously. The core reset passes through two plain flops on
``clk``. The AXI reset's synchronizer asserts asynchronously and releases
through two flops on ``axi_clk``.

Resets
======

``rst_n`` resets the core domain (everything on ``clk``, partitions included)
and ``axi_rst_n`` the AXI domain. Both are active low and may be asserted and
released at any time relative to their clock, because each passes through a
synchronizer in its own domain. Each must stay low for at least 16 cycles of
its own clock.

The two resets need no order between them, and each may be used alone. While
the core domain is in reset the AXI4-Lite port keeps working and answers
core-domain registers with SLVERR. While the AXI domain alone is in reset the
core keeps executing. The AXI4-Lite ready and valid outputs go low as soon as
``axi_rst_n`` falls, without waiting for an ``axi_clk`` edge. After ``rst_n``
rises, the block releases its partitions first and opens its ports about a
dozen ``clk`` cycles after the pin rises. The front end should wait for ``issue_ready`` and the LSU for
``ld_ret_ready``, or software can poll STATUS.core_ready.

A core reset discards every op, operand beat and load return in flight, and
the register file comes out undefined. The load-store unit must therefore be
reset together with the core, or it may wait for returns that never come,
send beats for loads that no longer exist, or hold half of a store. In the
same way the AXI4-Lite master must be reset together with ``axi_rst_n``,
because an AXI reset drops any outstanding transfer without a response.

Port timing budgets
===================

Each budget is the share of the period outside the block, and applies as the
input delay or output delay against the clock named. Every input is assumed
to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 4 fF.

================================  ========  ============  =============
Ports                             Clock     Input delay   Output delay
================================  ========  ============  =============
``issue_*``                       clk       360 ps        360 ps
``ld_ret_*``                      clk       450 ps        450 ps
``lsu_op_*``                      clk       410 ps        410 ps
``axil_*``                        axi_clk   800 ps        800 ps
``scan_in``, ``scan_out``         shift     3 ns          3 ns
``scan_in``, ``scan_out``         clk       100 ps        100 ps
================================  ========  ============  =============

In functional mode no tester drives the scan inputs or samples the scan
outputs, so they keep only 100 ps outside, and chain 57 is timed against
``axi_clk`` instead of ``clk``. The two resets are asynchronous and carry no budget. ``scan_en`` is held at 0 in
functional mode and at 1 in shift mode, and is not timed in either. Every
ready output comes from a flop and every ready input lands in one, so no path
runs combinationally from an input pin to an output pin, except that a fall of
``axi_rst_n`` drives ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` low through the asynchronous set of the
AXI reset synchronizer's second flop. The block's constraints bound every path
from ``axi_rst_n`` by one ``axi_clk`` period (1818 ps), which leaves these five
outputs 1018 ps after their 800 ps budget, and give them no hold check. A timer
follows that path only through the flop's set arc, which OpenSTA leaves out
unless ``sta_preset_clear_arcs_enabled`` is set, so the chip's timing must set
it to see the path.

The clocks, resets, issue, AXI4-Lite and scan pins are on the west edge,
above the slices. The load-return and operand ports are on the south edge,
and slice ``s``'s share of each data bus (bits ``128s`` to ``128s+127``) and
mask (bits ``4s`` to ``4s+3``) lies directly below that slice, so the LSU's
wiring to each share stays short. The handshakes (``ld_ret_valid``,
``ld_ret_ready``, ``lsu_op_valid`` and ``lsu_op_ready``) and the fields that
every beat shares (``ld_ret_reg``, ``ld_ret_warp``, ``ld_ret_pass``,
``lsu_op_reg``, ``lsu_op_warp``, ``lsu_op_pass`` and ``lsu_op_kind``) sit in
the middle of the south edge, below the channel between slices 1 and 2. The
exact pin positions are in the LEF view.

Scan
====

The block is fully scanned. In shift mode ``scan_en`` is 1 and both clocks
run at 10 ns. Each chain stays inside one level and one clock domain and has
about 500 flops.

=============  ==========  =====================================
Bits           Chains      Level and clock domain
=============  ==========  =====================================
9:0            10          ``u_slice0``, clk
19:10          10          ``u_slice1``, clk
29:20          10          ``u_slice2``, clk
39:30          10          ``u_slice3``, clk
45:40          6           ``u_shuffle``, clk
56:46          11          Top, clk
57             1           Top, axi_clk
=============  ==========  =====================================

Bit ``n`` of ``scan_in`` and bit ``n`` of ``scan_out`` are the two ends of
one chain.

Power
=====

The block's supply pins are the VDD and VSS straps of its M8/M9 mesh, which
covers the whole die and carries power only. Static IR drop inside the block
is held to 2.5% per rail from those pins down to the cells, shared as 1.5% in
the top and 1.0% in each partition. The chip's own drop up to the pins is
outside that share and must be budgeted by the chip. For the grid, each of
the 32 register-file macros is counted at 1.5 mW, 48 mW in all. The block's
power in claim-reset-1 is 323.6 mW at the typical corner with the sustained
workload's activity, of which each lane slice takes 75.6 mW (60.3 mW of it in
its eight macros) and the shuffle unit 5.4 mW from the shuffle run. The final
revision and ``eco1`` take 328.9 mW, each of their slices 76.9 mW. These figures are
estimates, because they rest on the macro's typical-only Liberty
view and leave glitch power out.

The IR figures assume flip-chip bumps over the block in two interleaved
7 x 7 arrays, one a rail, each at a pitch of 45.36 um (seven M9 strap
pitches). The first VDD bump is centred at (13.88, 23.2) um from the block's
south-west corner and the first VSS bump half a pitch diagonally from it, at
(36.56, 45.88) um. Each bump's 16 um pad lands on the three M9 straps of its
net under it. A chip bump plan with fewer or smaller bumps over the block
must be given to the block owner, who analyses the drop again with it.

Because the block uses every metal layer up to M9, with M8 and M9 for its
own supply, chip-level signals must not be routed across it.

Keep-out
========

A 20 x 30 um keep-out is reserved for the core's droop detector and thermal
sensor. Its centre lies a quarter of the die width from the east edge and a
third of the height from the north edge, where the GPU's sensor grid expects
it. Inside it the block places no cells and routes nothing on M1 to M6, supply
rails included. Only block signals on M7 and the M8/M9 supply mesh cross it.
The chip places the sensor there. On the built outline of 332.21 x 341.28 um
it spans 239.16 to 259.16 um in x and 212.52 to 242.52 um in y from the
south-west corner, and the LEF view gives the final coordinates.

Hand-off views
==============

=========  ===============================================================
View       Content
=========  ===============================================================
GDS        Layout of each level, the top with both partitions merged in
LEF        Abstract of each level: outline, pins, obstructions and, at the
           top, the keep-out
Liberty    Timing model of each level at SS (0.63 V, 100 C), TT and FF,
           each written in a session of its own corner
Netlist    Gate-level Verilog of each level
SPEF       Parasitics of each level
SDC        Constraints of each level for functional and shift mode
=========  ===============================================================

``make handoff`` builds these views from the routed databases of every level
of both revisions, the base's in ``build/handoff/LEVEL`` and the final
revision's in ``build/handoff/final/LEVEL``. The final revision's shuffle unit
is the base's, copied. The chip integrates the top's views. The partitions'
views serve flat timing, IR analysis and debug.

``make handoff`` builds the views from the layouts of the checkout it runs in.
The layouts of claim-reset-1 passed sign-off at every level of the three
revisions, and each release's views are rebuilt from a checkout of its commit.

Known limits
============

* Independent stores issue once every 5.5 cycles, against the 4 cycles that
  a store's four beats take on the operand port, because room in the
  eight-beat operand queue is held from an op's pick until its beats leave.
* The top's own scan chains hold up to 653 flops (647 in the base revision),
  more than the 500 planned, so the top's chains set the tester's shift time.
* Power figures are estimates, because the register-file macros have only a
  typical Liberty view and glitch power is left out.

Final revision
==============

The final revision adds divergent-warp compaction. Its outline, pins, macro
placement, keep-out and power grid are the base's, so the two revisions can
stand in the same place on the chip with the same power and bump plan. What
changes at the ports is the issue order and rate: independent ops on
compactable masks can issue one per cycle instead of one every 2 cycles, and
the ID register reads ``0xCAB0E002`` (base ``0xCAB0E001``). The interface
specification gives the details. The final revision awaits the GPU software
team's approval of the changed issue order, so both revisions are delivered.

ECO 1 and spare cells
=====================

The final revision's slice and top carry spare cells, so that one mask set
can serve either answer from the software team. ECO 1 (revision ``eco1``)
is the first use: a change to the top's metal layers alone, on the final
revision's base layers, that adds CONTROL at 0x01C with bit 0 COMPACT_OFF.
With the bit at its reset value 0 the block behaves as the final revision.
Software that has not approved the changed issue order writes 1 before it
sends work, and again after every core reset, since the core reset clears
the bit and an AXI reset alone does not. Every op then issues in two passes,
as in the base revision. Software tells the revisions apart by reading
0x01C, which the base and final revisions answer with DECERR.

``eco1`` uses the final slices and the base's shuffle unit. Its top has the
final top's cells in the same places, and only metal and vias differ. The
shuffle unit has no spares, so a fix inside it needs new base layers.

Spares left after ECO 1, by kind (the top's counts of the final revision in
brackets, out of which ECO 1 took the difference). Within 40 um of the
AXI4-Lite register block, ECO 1 used every AO22, NOR2 and INV, and a later
change there will take spares from further away.

========  =========  ============  ===============================
Kind      Slice      Top           Top, within 40 um of the
                                   AXI4-Lite registers
========  =========  ============  ===============================
SDFHx1    16         37 (38)       3 (4)
NAND2x1   34         62 (66)       3 (6)
NOR2x1    51         53 (66)       0 (6)
AO22x1    34         45 (66)       0 (6)
AOI22x1   34         40 (44)       2 (4)
OAI22x1   34         39 (44)       2 (4)
INVx1     34         58 (66)       0 (6)
BUFx2     34         44 (44)       4 (4)
========  =========  ============  ===============================
