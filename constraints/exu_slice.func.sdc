# Lane slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan enable is held low in functional mode, so the scan inputs of the flops are not timed.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macro has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine and shuffle interface
# Every partition port is registered on both sides, so the outside gets 70% of the period.
set spine_inputs [get_ports {rst_n op_* shf_dst_*}]
set_input_delay {*}$outside -max 636 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 636 [get_ports shf_src_*]
set_output_delay {*}$outside -min 0 [get_ports shf_src_*]

# Load-return and operand interface
set south_inputs [get_ports -filter "direction == input" ld_ret_*]
set south_outputs [get_ports -filter "direction == output" {ld_ret_* lsu_op_*}]
# Load-return beats come from the top's pins with no register between, so they take the top's
# 450 ps budget plus the path through the south strip: 90 ps for the data and mask, which lie
# below their slice, and 250 ps for the valid, register, warp and pass fields, which the top
# spreads over all four slices from one pin each.
set south_data [get_ports {ld_ret_data* ld_ret_mask*}]
set south_control [get_ports {ld_ret_valid ld_ret_pass ld_ret_reg* ld_ret_warp*}]
set_input_delay {*}$outside -max 540 $south_data
set_input_delay {*}$outside -max 700 $south_control
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 636 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Scan data
# Chain ends are functional flops, so they keep the partition budget in this mode too.
set_input_delay {*}$outside -max 636 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 636 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
