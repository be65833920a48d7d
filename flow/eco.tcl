# Timing ECO on the routed database, with its extracted parasitics

source flow/platform.tcl
read_db $results/5_route.odb
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]

read_spef $results/5_route.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set report $reports/5_3_eco.rpt
set out [open $report w]
puts $out [format "before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $out

if {[file exists flow/eco_$level.tcl]} {
  source flow/eco_$level.tcl
}

# A routed database that meets setup, and hold by the ECO's margin, goes through unchanged.
if {[worst_slack -max] < 0 || [worst_slack -min] < $eco_hold_margin} {
  # Pin places of every net, to find the nets that the repair touches
  proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set places {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend places [$iterm getName] $x $y
      }
      dict set pins [$net getName] [lsort $places]
    }
    return $pins
  }
  set before [net_pins $block]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  # Nets whose pins changed or moved lose their wires and are routed again.
  set after [net_pins $block]
  set touched 0
  dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_3_eco_drc.rpt -verbose 1

  set out [open $report a]
  puts $out "nets routed again: $touched"
  close $out
}

write_db $results/5_3_eco.odb
