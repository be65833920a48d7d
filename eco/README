Final revision
==============

The final revision adds divergent-warp compaction to the lane slice (collector-to-lane path) and
to the top (scheduler). The shuffle unit is unchanged. Its RTL and testbench changes are the
patches ``rtl.patch`` and ``tb.patch`` here, git-style unified diffs against the repository root.
The base revision's sources and scripts are never edited for it, so ``make`` still rebuilds the
base exactly.

How it is built
---------------

``make final`` copies ``rtl/``, ``tb/``, ``model/``, ``designs/``, ``constraints/`` and
``design.json`` to ``build/final/src`` and applies the patches there (an absent or empty patch
leaves the copy as the base). The slice and the top are then synthesized from that copy with the
base's synthesis script and settings, each into ``build/final/LEVEL``.

Layout starts from the base's floorplan database of the level (``build/LEVEL/2_floorplan.odb``).
We take the floorplan rather than the final database because it holds every frozen object and
nothing of the old netlist's placement, clock tree or wires, and no later stage of the base moves
a frozen object. The start is two sessions of the router:

1. ``flow/eco_frozen.tcl`` strips the base database to its frozen part and writes it as
   ``2_frozen.def``: outline, rows, tracks, pins, macros, taps and the special nets with their
   vias. A list beside it (``2_frozen.list``) keeps what the DEF does not carry: the names of
   taps, supplies and pins, the FIRM and LOCKED placement status, the design's properties, the
   blockages and obstructions in their base order (placement depends on it), and the regions
   with their members.
2. ``flow/eco_start.tcl`` links the new netlist, makes the taps and supply nets under the base's
   names, reads ``2_frozen.def`` as the floorplan and makes the blockages and obstructions again.
   It stops if a port has no pin in the base or a macro has no place. The scan swap and the port
   register bands are then done by the floorplan's own scripts, and the result is written as
   ``2_floorplan.odb``.

From there the base's stage scripts run unchanged (``place.tcl`` to ``finish.tcl``, extraction,
final timing, GDS merge and the abstract), with the results in the final build folder. The final
top reads the final slice's LEF and Liberty views and the base shuffle unit's, as built.

The final revision adds three things of its own, all in ``final.mk``, because the port paths have
less room than in the base. The larger netlist gave the slice a deeper clock tree, each ps of clock
latency costs the port budgets on-chip variation at both ends, and the top's latency follows the
slice's insertion delay.

1. From the clock tree on, the slice reads ``eco/settings_exu_slice.tcl``, which sources the base's
   settings and gives the tree 28 sinks a leaf, so that it keeps the base's eight levels.
2. The slice's clock tree stage takes ``flow/eco_final_cts.tcl`` as the tree hook, which sources
   the base's hook (``BASE_CTS_HOOK``). It swaps the clock gates to LVT before the tree and keeps
   them so, and once the tree stands it changes the chain of buffers at the head of the branch
   without a clock gate until that branch meets the mean arrival at SS and at FF. The tree is
   balanced at SS alone, and that branch, which holds the port registers, otherwise came 10 ps
   late at FF.
3. At both levels, after the timing ECO, the routed database is written as DEF and extracted, and
   ``flow/eco_final.tcl`` swaps RVT cells to LVT, one at a time. It takes the RVT buffers of the
   hold padding in front of input port registers first, until setup at SS reaches 15 ps or hold at
   FF would fall under 7 ps (the base's hold on the same paths at sign-off), and then any RVT cell
   on the worst path of an endpoint still under 15 ps, as long as no hold check falls under 7 ps
   and no endpoint that had 11 ps of hold or more falls under 11 ps, which keeps room for flat
   timing inside the block.
   A swap keeps the footprint and pins, so no wire changes, and the result is written back as
   ``5_3_eco.odb``. The swaps are listed in ``reports/5_4_eco_final.rpt``.

Spare cells
-----------

The final revision's last base-layer change puts spare cells into its slice and top, so that a later
logic change can be made in the metal layers alone. ``flow/spare_cells.tcl`` runs from
``place.tcl`` after the first global placement, when ``SPARE_CELLS`` names it, and before the scan
chains are stitched. It chooses cluster sites that bring every standard cell within 40 um of a
cluster, adds clusters where the logic is dense until the spares reach about 1% of the cells,
packs each cluster into free sites, ties every spare input low and fixes the cells in place. Its
report is ``reports/3_place_spares.rpt``. The spare flops join the scan chains like every other
flop, and stand only in clusters within 15 um of an ungated register. The spares leave the layout
during the timing-driven global placement and return to their sites after it, so that they do not
move the level's logic. The spare flops leave the clock net before the tree is built and are hung
on the leaf net of the nearest ungated register afterwards (``flow/spare_clock.tcl``, sourced by
the tree hooks of both changed levels), so the tree builder does not stretch the tree to reach
them.

The same layout leaves out the top's operand-queue share regions (``flow/eco_start.tcl``). Filled
with their flops after the scan swap, they made legalization fall short of sites in the south
strip and cost the queue's read pointer 179 ps at placement. It keeps the load-return handshake,
the ready register and the gate that forms a beat's valid from it, in the port band within 12 um
of the pins, since the beat's valid fans out to all four slices from there.

ECO 1
-----

ECO 1 adds the CONTROL register's COMPACT_OFF bit (``doc/spec.rst``, ECO 1). Its RTL and testbench
changes are ``eco1_rtl.patch`` and ``eco1_tb.patch``, which ``eco/eco1.mk`` applies after the final
revision's to a copy in ``build/eco1/src``. The layout is a metal-only ECO on the final top's routed
database, in three steps:

1. ``eco/eco1_logic.tcl`` writes the change as gates: the signals it reads, found by the pins
   that carry them, the gates by kind, and the flop inputs it takes over. The compact flag's
   readers are given by the flop alone.
2. ``flow/eco1_pick.tcl`` (``make eco1-map``) gives each gate the nearest free spare of its kind,
   finds the compact flags' readers outside each head flop's own hold path, and writes
   ``eco/eco1_map.tcl``. The map is committed, with the distance of each spare from the pins its
   gate joins.
3. ``flow/eco1.tcl`` applies the map to the final top's ``6_final.odb``: it frees the spares'
   inputs from their tie cells, connects them, moves the flop inputs and the readers, removes the
   wires of every net whose pins changed and routes those nets again with incremental global and
   detailed routing. It stops if a cell was added, moved or resized, or if the router leaves a
   violation, and writes ``6_final.odb``, DEF and netlist in ``build/eco1/cabrera_exu``.

Extraction, final timing, GDS and the timing views follow with the final revision's scripts.
``make eco1-checks`` runs the project's checks on the ECO's top with the final slices, and
``signoff/cabrera_exu_eco1.toml`` signs it off, its ``[frozen]`` table holding the base layers,
pins, pin order and outline to the final top's routed DEF.

Release 1.1's ECO 1
-------------------

``release_1_1/`` keeps ECO 1's gate list, spare map and RTL patch as they were made on release
1.1's final top. The final top has been laid out again since, so its spares and some flop names
differ and these files no longer apply to it. They run at commit 4d9c3d1, where they stand as
``eco1_logic.tcl``, ``eco1_map.tcl`` and ``eco1_rtl.patch``. Neither ``make`` nor CI reads them
here.

Targets
-------

==============================  ================================================================
Target                          Result
==============================  ================================================================
``make final``                  both changed levels to final timing, GDS, LEF and Liberty views
``make final-src``              the patched copy of the sources
``make final-STAGE-LEVEL``      one stage of a changed level: ``synth``, ``floorplan`` (the ECO
                                start), ``place``, ``cts``, ``global``, ``route``, ``eco``,
                                ``timing`` (final timing), ``gds`` or ``abstract``
``make eco1-src``               the copy of the sources with ECO 1's patches
``make eco1-bench``             every run of ECO 1's bench with the bound checkers
``make eco1-map``               the map of ECO 1 onto the final top's spare cells
``make eco1``                   ECO 1's top: the ECO, final timing, GDS, LEF and Liberty views
``make eco1-checks``            the project's own checks on ECO 1
``make eco1-fault-moved``       the ECO with a map that also moves one spare, which must fail
``make compare-frozen``         the final revision's frozen floorplan against the base's at every
                                level, on the final layouts as they stand
``make faults-frozen``          the comparison on a moved pin and a moved macro, each of which
                                must fail
==============================  ================================================================

The comparison (``checks/compare_frozen.tcl``) reads both final DEFs and prints a PASS or FAIL
line for each kind: outline and rows, pins (name, layer, shape, status), macros (name, place,
orientation, status), taps, keep-out (blockages and obstructions) and the power grid (every
strap, rail and via of the special nets). It exits non-zero on any difference.

Sign-off uses ``signoff/exu_slice_final.toml`` and ``signoff/cabrera_exu_final.toml``. Their
``[frozen]`` tables hold ports, pins, pin order and outline against the base's final DEF. The
slice must pass a whole run before the final top, whose levels check reads that run.
