# Placed timing at SS with estimated parasitics, and the figures of the layout

source flow/platform.tcl
set stage $env(STAGE)
read_db $results/$stage.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

set report $reports/${stage}_timing.rpt
set out [open $report w]

# Slack
puts $out "worst setup slack [format %.1f [worst_slack -max]] ps"
puts $out "total negative slack [format %.1f [total_negative_slack -max]] ps"
puts $out "worst hold slack [format %.1f [worst_slack -min]] ps"
puts $out "setup violations [sta::endpoint_violation_count max]"

# Cells, flops and threshold flavours
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$name eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(SDFH|DFFH)} $name]} { dict incr counts flops }
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr counts $flavour }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict for {key value} $counts {
  puts $out "$key $value"
}
puts $out [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_size_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $out

# Constraints
with_output_to_variable problems {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set out [open $report a]
puts $out "constraint check\n$problems"
close $out

# Worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt

if {[file exists flow/paths_$level.tcl]} {
  source flow/paths_$level.tcl
}

# Unconstrained endpoints and unclocked registers fail the stage.
if {[string trim $problems] ne ""} {
  error "constraint check found problems, see $report"
}
