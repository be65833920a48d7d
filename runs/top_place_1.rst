top-place-1: first top placement and route
==========================================

The top was placed on the partitions' placed abstracts, on a 330.48 x 332.64 um die derived from
the corridor and keep-out (the slices' top at 192.24 um, the keep-out's bottom at least 15 um
above it, its centre at 0.67 H). It was taken through clock tree and global route, and detailed
routing failed.

Placed timing at SS missed the first target of -45 ps:

=======================================  ==========  ==========  ==============
Placement                                WNS (ps)    TNS (ns)    Late endpoints
=======================================  ==========  ==========  ==============
density 0.5, placed partition views      -126        -32.3       1,115
density 0.7                              -86.2       -18.0       765
density 0.7, routed partition views      -69.6       -7.1        567
=======================================  ==========  ==========  ==============

The worst group was ``lsu_op_ready`` into the operand queue: 555 endpoints, because a pop moved all
four entries of a shift-register queue, 2,160 flops across the die's width, with 410 ps of the
cycle left after the input budget. Next came slice 3's scan outputs to the west pins (-44.6 ps)
and the issue buffer into the scheduler (-21.6 ps). After global route with repair the worst slack
fell to -202.8 ps, with the load-return fields fanned out from one pin to all four slices among
the long wires.

Detailed routing stopped with no access point for 1,316 pins of the two mirrored slices
(``DRT-0073``). The slice had its north and south pins on M3 (offset 0.009, pitch 0.036 um) and M5
(offset 0.012, pitch 0.048 um). A mirrored copy needs an x offset that puts both sets on the top's
tracks, and no offset does, since 0.018 and 0.024 differ modulo the common step of 0.012 um.

Slice 3's exchange with the shuffle unit fitted the corridor under the keep-out (R8): all 260 of
its pins route there and none above. After the clock tree the corridor's horizontal layers were at
79% (M2), 101% (M4) and 65% (M6) of their tracks.

Fixes that followed: the operand queue became a head register with three storage slots, so
``lsu_op_ready`` loads 539 flops; the slice's pins moved to M5 alone; the slice's load-return
control inputs got 700 ps outside (the data and mask 540 ps); the top's scan outputs got 100 ps
outside in func, where no tester samples them.
