# Bank to shuffle source register
# The shf_src register loads straight from the macro outputs, so this path must fit one cycle.
set rdata [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "direction == output"]
set launch [get_fanin -to [get_ports shf_src_data*] -startpoints_only -flat]
set capture [get_pins -of_objects [get_cells -of_objects $launch] -filter "name == D"]
report_checks -path_delay max -through $rdata -to $capture -group_path_count 4 -digits 1 \
  > $reports/${stage}_bank_to_shf_src.rpt
