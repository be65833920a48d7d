# Lane slice layout settings

# Outline, frozen at RTL freeze
# Die and core corners in um. The core stands 2.16 um inside the die on every side, and its width is
# a whole number of 0.432 um placement steps, so macros and pins stay on the grids. The core held
# 51% utilization at freeze.
set die_outline {0 0 72.144 179.28}
set core_outline {2.16 2.16 69.984 177.12}
set macro_name fakeregfile_128x64
set macro_rows 4
set macro_gap 6.48
set macro_edge_margin 10.8

# Macro surroundings
# Rows stop one micron short of a macro, and a band of low density in front of its pins keeps room
# for about five hold buffers per input.
set macro_halo 1.08
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set hold_band_density 30

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.62

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
# Pins on the north and south edges take M5 alone. Slices 2 and 3 are mirrored at the top, and no
# x offset puts a mirrored pin on both the M3 and the M5 track grids of the top.
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# Pins by edge, as a fraction of its length
# The exchange pins take the east part of the north edge, which faces the shuffle unit for slices 0
# and 1 and, mirrored, for slices 2 and 3.
set pin_groups {
  {top 0.45 1.0 {shf_*}}
  {top 0.0 0.45 {clk rst_n op_* scan_*}}
  {bottom 0.0 1.0 {ld_ret_* lsu_op_*}}
}

# Port registers stay within this distance of their pin edge
set port_band 6.48

# Scan
set scan_chains {{clk 0 10}}
set scan_keep {}

# Clock tree
# The skew bound keeps the port registers within the sign-off's port skew of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 10
set clock_cluster_size 20
set clock_wire_layers {M4 M5}

# Repair after the tree
# The macros' inputs need about 50 ps of hold, which their Liberty states. The load-return control
# inputs have a window of about 15 ps between hold at FF and setup at SS, and every ps of hold
# costs about 2.5 ps of setup, so hold is repaired by a small margin before routing and closed on
# extracted wires in the ECO.
set setup_margin 5
set hold_margin 5
set eco_hold_margin 2

# Global route
# Share of each layer's capacity that the global router leaves to the detailed router
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1}

# Fill
# Each threshold flavour takes fillers of its own implant.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
