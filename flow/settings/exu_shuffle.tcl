# Shuffle unit layout settings

# Outline, frozen at RTL freeze
# Die and core corners in um, square within a row pitch, at 50% utilization at freeze
set die_outline {0 0 78.192 77.76}
set core_outline {2.16 2.16 76.032 75.6}
set macro_halo 1.08

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
# Every exchange pin is on the south edge, so at a target density of 0.62 the placer packed the
# crossbar into the south three quarters of the core and left 5,050 violations after detailed
# routing once the index port added 80 pins. Near the core's 50% the cells spread over all of it.
set place_density 0.55

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}

# Pins by edge, as a fraction of its length
# Slices 0 and 1 stand west of the unit's middle and slices 2 and 3 east of it.
set pin_groups {
  {top 0.0 1.0 {clk rst_n op_* scan_*}}
  {bottom 0.0 0.5 {shf_src0_* shf_dst0_* shf_src1_* shf_dst1_*}}
  {bottom 0.5 1.0 {shf_src2_* shf_dst2_* shf_src3_* shf_dst3_*}}
}

# Port registers stay within this distance of their pin edge
set port_band 6.48

# Scan
set scan_chains {{clk 0 6}}
set scan_keep {}

# Clock tree
# The skew bound keeps the port registers within the sign-off's port skew of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set clock_cluster_size 20
set clock_wire_layers {M4 M5}

# Repair after the tree
# Hold is repaired with room before routing and closed on extracted wires in the ECO.
set setup_margin 5
set hold_margin 10
set eco_hold_margin 2

# Global route
# Share of each layer's capacity that the global router leaves to the detailed router
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1}

# Fill
# Each threshold flavour takes fillers of its own implant.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
