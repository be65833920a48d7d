# Clock tree, timing repair at SS and FF, and detailed placement

source flow/platform.tcl
read_db $results/3_place.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]

# Clock wires are estimated on the layers that carry them, not at the platform's average.
set_wire_rc -clock -layers $clock_wire_layers

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the net here and are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock] && [$other isInputSignal]} {
        lappend registers $other
      }
    }
    dict lappend macro_clocks [$inst getName] [list $iterm $registers]
    $iterm disconnect
  }
}

if {[file exists flow/cts_$level.tcl]} {
  source flow/cts_$level.tcl
}

# Clock tree
# Options that only the router takes, such as a bound on skew, come from its hook.
set clock_tree_options {}
if {[info exists env(CTS_HOOK)]} {
  source $env(CTS_HOOK)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Macros on the register tree
# Each macro takes a buffer of its own beside its clock pins, driven from the net that feeds the
# leaf buffer of the nearest register, so that the macro is clocked at the registers' level.
# Its two clock pins load 50 fF, so the buffer is the strongest of the tree's.
proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set dbu [$block getDbUnitsPerMicron]
dict for {name entries} $macro_clocks {
  set pins [lmap entry $entries { lindex $entry 0 }]
  lassign [center [lindex $pins 0]] pin_x pin_y
  set nearest ""
  set best 1e18
  foreach register [concat {*}[lmap entry $entries { lindex $entry 1 }]] {
    lassign [center $register] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  if {$nearest eq ""} {
    error "macro $name has no register on its clock net"
  }
  set leaf_net [$nearest getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set feed_net $leaf_net
  if {$leaf_driver ne "" && [get_property [get_lib_cells -of_objects [get_cells [$leaf_driver getName]]] is_buffer]} {
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal]} { set feed_net [$iterm getNet] }
    }
  }
  foreach pin $pins {
    $pin connect $feed_net
  }
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell [lindex $clock_buffers end] -location $location \
    -load_pins [lmap pin $pins { get_pins [$pin getName] }] -buffer_name macro_clock_buf -net_name macro_clock
}

# Port budgets follow the tree
# The constraints are read again now that the tree stands, so each port's delay counts from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt

# Repair after the tree: slew and load, setup at SS, hold at FF
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_cts.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts.rpt
report_tns -digits 1 >> $reports/4_cts.rpt
report_clock_skew -digits 1 >> $reports/4_cts.rpt
report_clock_latency -digits 1 >> $reports/4_cts.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/4_cts.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/4_cts.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $reports/4_cts.rpt
report_checks -path_delay min -digits 1 >> $reports/4_cts.rpt

write_db $results/4_cts.odb
