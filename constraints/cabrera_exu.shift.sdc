# Top level, scan shift mode (ps, fF)

# Clocks
# Both clock pins run at 10 ns in shift mode, with rising edges together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held high in shift mode, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
# The tester gets 3 ns on each side, which leaves the partitions their 4 ns behind the top's wires.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 57} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axi -max 3000 [get_ports {scan_in[57]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[57]}]
set_output_delay {*}$axi -max 3000 [get_ports {scan_out[57]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[57]}]

# Functional ports
# They keep their functional budgets, as the registers outside are the same.
set_input_delay {*}$core -max 360 [get_ports {issue_valid issue_op*}]
set_input_delay {*}$core -min 0 [get_ports {issue_valid issue_op*}]
set_output_delay {*}$core -max 360 [get_ports issue_ready*]
set_output_delay {*}$core -min 0 [get_ports issue_ready*]
set axi_inputs [get_ports -filter "direction == input" axil_*]
set axi_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$axi -max 800 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 800 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" ld_ret_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ld_ret_*]
set_output_delay {*}$core -max 450 [get_ports ld_ret_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ret_ready]
set_input_delay {*}$core -max 410 [get_ports lsu_op_ready]
set_input_delay {*}$core -min 0 [get_ports lsu_op_ready]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" lsu_op_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" lsu_op_*]

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so they get a bound of
# one period instead of a port budget, and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
