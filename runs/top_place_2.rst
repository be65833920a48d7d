top-place-2: the top's handshake pins, noise repair and the mirrored slices
===========================================================================

After top-place-1 the top was placed again with the fixes of that record in. Three
causes then decided the top's layout.

The load-return and operand handshakes (``ld_ret_valid``, ``ld_ret_ready``, ``lsu_op_valid``,
``lsu_op_ready``) and the fields shared by all four slices had their pins at slice 0. From there
``lsu_op_ready`` had to reach the operand queue's head across the die, and the load-return fields
had to reach slice 3. With those pins in the south edge's channel between slices 1 and 2, no
slice is more than about 155 um from them (commit 87c88ac):

========================  ==========  ==============
Placement                 WNS (ps)    Late endpoints
========================  ==========  ==============
pins at slice 0           -63.1       335
pins in the channel       -2.8        1
========================  ==========  ==============

Global routing with repair then lost 60 ps, and repair added 6,641 buffers, most of them on nets
that cross the partitions. The router's repair also buffers against crosstalk, which no limit of
the specification asks for. With that repair off at the top, global route came to -63 ps with 21
repair buffers, and to -42 ps on the slice with M5 pins (commit c6899e8).

The mirrored slices' M5 pins landed between the top's tracks until slices 2 and 3 were moved east
by the remainder of their x offset on the 0.048 um M5 pitch (24 nm). The router then found an
access point for every pin, against 1,316 without one before, and detailed routing was clean
(commit 8460a76).

The first sign-off timing of the routed top (``build/so/top_slack``) missed setup by 9.6 ps on
slice 3's scan inputs from the west pins::

  setup/func/SS -0.009644 ns (at least 0), scan_in[38] to u_slice3/scan_in[8]; 3 of 12124 endpoints miss

Slices 2 and 3 then took one delay buffer at their clock pins, which put their registers on the
top's mean arrival and gave the cross-die inputs the time (commit 685bfbf). The next run
(``build/so/top_slack2``) had +6.4 ps setup at SS and +6.1 ps hold at FF, with 14 ps of port skew.

Static IR drop was then measured with the power fed at bump-like points on the M9 straps
(``build/so/top_ir``) and failed: 8.61% on VDD and 6.57% on VSS against the top's 1.5%, worst
inside slice 0, at 307 mW for the whole block.
