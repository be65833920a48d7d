# Top clock tree: partitions tapped ahead by their insertion delay, AXI clock matched to the core clock

# Slew aim of the repair after the tree
set_max_transition $repair_max_slew [current_design]

# Partitions stay on the clock net
# The tree builder reads each partition's insertion delay from its timing view and taps its clock pin
# that much ahead of the registers, so the partitions' port registers and the spine flops are
# clocked together. Hanging them on the register tree, as the stage does for memories, would clock
# them late by the whole insertion delay.
set clock_net [[$block findBTerm clk] getNet]
foreach name [dict keys $macro_clocks] {
  if {[[[$block findInst $name] getMaster] getName] ni {exu_slice exu_shuffle}} continue
  foreach entry [dict get $macro_clocks $name] {
    [lindex $entry 0] connect $clock_net
  }
  dict unset macro_clocks $name
}

# AXI clock matched to the core clock
# The two clocks are timed as one, so the AXI registers must see the core registers' latency, which
# the partitions' insertion delay makes long. Once the tree stands, buffers go in at the AXI clock
# pin until the two mean latencies are within one buffer.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

proc match_axi_clock {args} {
  set block [ord::get_db_block]
  set port [$block findBTerm axi_clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]]
  set delay_buffer [lindex $::clock_buffers 0]

  estimate_parasitics -placement
  set gap [expr {[mean_latency clk] - [mean_latency axi_clk]}]
  set added 0
  while {$gap > 0 && $added < 64} {
    insert_buffer -buffer_cell $delay_buffer -net [$port getNet] -location $location \
      -buffer_name axi_clock_delay -net_name axi_clock_delay
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_latency clk] - [mean_latency axi_clk]}]
  }
  puts [format "clock: %d buffers at the AXI clock pin, core registers %.1f ps after the AXI registers" \
    $added $gap]
}
trace add execution clock_tree_synthesis leave match_axi_clock

# Late taps for the far slices
# Each partition named in the settings takes delay buffers at its clock pin once the tree stands.
proc delay_partition_clocks {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_buffer [lindex $::clock_buffers 0]
  dict for {name count} $::partition_clock_delay {
    set box [[$block findITerm $name/clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    for {set added 0} {$added < $count} {incr added} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/clk] -location $location \
        -buffer_name partition_clock_delay -net_name partition_clock_delay
    }
    puts "clock: $count buffers ahead of $name/clk"
  }
}
trace add execution clock_tree_synthesis leave delay_partition_clocks
