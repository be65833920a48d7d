# Shuffle unit, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set outside [at_mean_arrival clk]

# Scan chains
# The top wires the chains from its own scan pins, so each side of the pin gets 4 ns of the 10 ns shift cycle.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# They keep their functional budget, as the top's registers behind them are the same.
set data_inputs [get_ports -filter "direction == input" {rst_n op_* shf_src*}]
set data_outputs [get_ports -filter "direction == output" shf_dst*]
set_input_delay {*}$outside -max 636 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 636 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
