# Final timing on extracted wires: setup at SS, hold at FF, and the figures of the layout

source flow/platform.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set report $reports/6_final.rpt
set out [open $report w]

# Slack by corner
foreach {check corner} {max slow min fast max fast min slow} {
  puts $out [format "%s slack %s %.1f ps tns %.1f ps" $check $corner \
    [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
}

# Cells, area and threshold flavours
set cells 0
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
set fixed_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $out "cells $cells"
dict for {flavour count} $flavours {
  puts $out "cells_$flavour $count"
}
puts $out [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
close $out

# Clock tree and limits
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
