# Shuffle unit layout settings

# Outline
set utilization 0.50
set aspect 1.0
set macro_halo 1.08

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
