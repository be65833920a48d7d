# Fill, final database, netlist, parasitics and final timing

source flow/platform.tcl
read_db $results/5_3_eco.odb
source $env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

if {[file exists flow/finish_$level.tcl]} {
  source flow/finish_$level.tcl
}

# Fill every row
filler_placement $fill_cells
check_placement
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/6_final.v

# Parasitics
set spef_file $results/6_final.spef
source flow/extract.tcl

set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# Final timing, setup at SS and hold at FF
set report $reports/6_final.rpt
set out [open $report w]
foreach {corner check} {slow max fast min slow min fast max} {
  puts $out [format "%s slack %s %.1f ps tns %.1f ps" $check $corner \
    [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
}
close $out
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
