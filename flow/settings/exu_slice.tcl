# Lane slice layout settings

# Outline
set utilization 0.51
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
set pin_layers_vertical {M3 M5}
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
