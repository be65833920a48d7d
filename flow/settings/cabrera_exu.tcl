# Top level layout settings

# Partition timing views, one for each corner of the session
# They are read from the partitions' build folders, or from BLOCK_VIEWS where that is set.
foreach partition {exu_slice exu_shuffle} {
  set view_dir build/$partition
  if {[info exists env(BLOCK_VIEWS)]} {
    set view_dir $env(BLOCK_VIEWS)
  }
  foreach corner $corners {
    set view $view_dir/${partition}_$corner.lib
    if {![file exists $view]} continue
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

# Outline, frozen at RTL freeze
# Die and core corners in um. The width is four slices, three channels and two edge channels, and
# the height puts the keep-out's bottom a corridor above the slices' top.
set die_outline {0 0 332.208 341.28}
set core_outline {2.16 2.16 330.048 339.12}

# Partition row
# The channel is a whole number of placement steps (0.432 um), so every slice lands on the grid
# with no channel over the specification's 12 um.
set slice_count 4
set channel 11.664
set edge_channel 2.16
# The south strip holds the operand queue, eight beats of 132 bits under each slice, at about half
# its area.
set south_strip 15.12
set corridor 15.0
set aspect_range {1.0 1.3}
set macro_halo 1.08

# Sensor keep-out, centre as shares of width and height from the south-west corner
# The GPU's sensor grid puts the centre a quarter of the width from the east edge and a third of
# the height from the north edge, exactly.
set keepout_size {20.0 30.0}
set keepout_centre [list 0.75 [expr {2.0 / 3.0}]]
set keepout_layers {M1 M2 M3 M4 M5 M6}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.7

# Clock tree
# The partitions' clock pins are tapped from the tree ahead of the registers by their own insertion
# delay, so the skew bound covers the top's registers alone.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_cluster_size 20
set clock_wire_layers {M5 M6}

# The tree builder balances the partitions' late insertion delay against the top's late arrival,
# which leaves their registers about 17 ps ahead of the top's mean arrival. Slices 2 and 3 take one
# delay buffer at their clock pins, which puts them on the mean and gives that time to their inputs
# that cross the die (scan data from the west pins, load-return fields from the middle channel).
# Slices 0 and 1 stay ahead, since slice 0's operand-port valid fans out across the south strip.
set partition_clock_delay {u_slice2 1 u_slice3 1}

# Repair after the tree
# Nets over the partitions get no buffers for noise, which no limit asks for. At the first global
# route these took 6,600 buffers and 60 ps of the worst slack.
set setup_margin 5
set hold_margin 5
set noise_repair 0
# Repair aims 40 ps under the kit's 320 ps limit on slew. Long nets in the corridor came out of
# extraction up to 10 ps over the limit where repair had estimated them just under it.
set repair_max_slew 280

# Timing ECO on extracted wires
set eco_hold_margin 2

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}

# Pins by edge, as a fraction of its length
# The partition placement adds the groups: west pins along the control band, and each slice's share
# of the south ports below that slice.
set west_ports {clk axi_clk rst_n axi_rst_n issue_* axil_* scan_*}
set pin_groups {}

# Port registers stay within this distance of their pin edge
set port_band 6.48

# Scan
# Chains 0 to 45 belong to the partitions, 46 to 56 to the top's core clock, 57 to its AXI clock.
set scan_chains {{clk 46 11} {axi_clk 57 1}}
set scan_keep {*u_*sync*}

# Global route
# Share of each layer's capacity that the global router leaves to the detailed router
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# Fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
