slice-place-1: first placement of the lane slice
================================================

The lane slice was synthesized (23,603 cells, 4,936 registers, 5,542 um2 with 2,247 um2 of
macros) and placed on a 65.66 x 174.96 um core sized for 51% utilization. Timing at SS in func,
with scan flops, clock gates, 5% derates and uncertainty in, ideal clocks and estimated wires.

Before repair the worst path ran from the collector's select to the dot-product adder tree, twelve
cells deep, with one inverter spending 114 ps on the select's fan-out to all four lanes::

  Startpoint: oc_select_dot[2]$_DFF_P_
  Endpoint: g_lane[1].u_lane.ex1_product_sum[29]$_DFF_P_
  worst slack max -106.5

Placement's setup repair closed it without an RTL change, and the lanes' own EX1 to EX2 paths
became the worst ones. The bank-to-``shf_src`` path, which the design review asked us to watch
(R2), met one cycle with at least 299 ps to spare on every macro (arrival 475 to 561 ps).

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Worst setup slack (ps)     -106.5      +47.9
Total negative slack (ps)  n/a         0
Utilization                50.9%       52.2%
=========================  ==========  ==========

The shuffle unit was placed in the same way at +70.2 ps (17,988 cells, 53.0%). Hold was not
repaired at this stage.
