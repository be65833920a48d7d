# Bank to shuffle source register
# The shf_src register loads straight from the macro outputs, so this path must fit one cycle.
set launch [get_fanin -to [get_ports shf_src_data*] -startpoints_only -flat]
set capture [get_pins -of_objects [get_cells -of_objects $launch] -filter "name == D"]
set out [open $reports/${stage}_bank_to_shf_src.rpt w]
foreach macro [lsort [lmap cell [get_cells -filter "ref_name == $macro_name" *] { get_full_name $cell }]] {
  set rdata [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  set path [find_timing_paths -path_delay max -through $rdata -to $capture]
  if {[llength $path]} {
    puts $out [format "%-40s slack %7.1f ps  arrival %7.1f ps" $macro [get_property $path slack] [get_property $path arrival]]
  } else {
    puts $out [format "%-40s no path" $macro]
  }
}
close $out
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] \
  -filter "direction == output"] -to $capture -digits 1 >> $reports/${stage}_bank_to_shf_src.rpt
