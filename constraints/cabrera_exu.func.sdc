# Top level, functional mode (ps, fF)

# Clocks
# axi_clk is divided by two outside the block and its rising edges meet those of clk at the pins,
# so paths between the two clocks are timed as synchronous paths.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 -waveform {0 909} [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held low in functional mode, so the scan inputs of the flops are not timed.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Issue interface
set_input_delay {*}$core -max 360 [get_ports {issue_valid issue_op*}]
set_input_delay {*}$core -min 0 [get_ports {issue_valid issue_op*}]
set_output_delay {*}$core -max 360 [get_ports issue_ready*]
set_output_delay {*}$core -min 0 [get_ports issue_ready*]

# AXI4-Lite registers
set axi_inputs [get_ports -filter "direction == input" axil_*]
set axi_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$axi -max 800 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 800 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Load return
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" ld_ret_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ld_ret_*]
set_output_delay {*}$core -max 450 [get_ports ld_ret_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ret_ready]

# Operand port
set_input_delay {*}$core -max 410 [get_ports lsu_op_ready]
set_input_delay {*}$core -min 0 [get_ports lsu_op_ready]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" lsu_op_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" lsu_op_*]

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so they get a bound of
# one period of their own clock instead of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1818 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# Scan data
# Scan inputs only reach scan pins, which scan_en holds off, and the tester neither drives scan
# inputs nor samples scan outputs in this mode. The outside therefore keeps 100 ps at each end, and
# the chain ends' wires between the west pins and the partitions across the die get the rest.
# Chain 57 is the AXI clock domain's own.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 57} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 100 [get_ports {scan_in[57]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[57]}]
set_output_delay {*}$axi -max 100 [get_ports {scan_out[57]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[57]}]
