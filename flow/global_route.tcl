# Global route, and timing repair on its wires

source flow/platform.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)

# Capacity kept back on each layer for the detailed router
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[file exists flow/global_route_$level.tcl]} {
  source flow/global_route_$level.tcl
}

global_route -congestion_report_file $reports/5_global_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_global_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/5_global_before_repair.rpt

# Repair on the global routes, rerouting what it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_global_congestion.rpt

estimate_parasitics -global_routing
set report $reports/5_global.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 >> $report

write_db $results/5_1_global.odb
