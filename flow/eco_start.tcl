# ECO start: a new netlist in the base revision's frozen floorplan

source flow/platform.tcl
read_verilog $results/1_synth.v
link_design $level
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Inventory of the base
set inventory [open $results/2_frozen.list]
set entries [lsearch -all -inline -not [split [read $inventory] \n] {}]
close $inventory

# Taps and supplies
# These are not in the netlist, so they are made under the base's names before the floorplan DEF
# places and wires them.
foreach entry $entries {
  switch [lindex $entry 0] {
    tap {
      lassign $entry - name master
      odb::dbInst_create $block [$db findMaster $master] $name
    }
    supply {
      lassign $entry - name type
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INOUT
      $bterm setSigType $type
      $bterm setSpecial
    }
  }
}

# Ports of the two revisions
set base_pins [lmap entry [lsearch -all -inline -index 0 $entries pin] { lindex $entry 1 }]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $base_pins} {
    error "port [$bterm getName] of the final netlist has no pin in the base floorplan"
  }
}
if {[llength [$block getBTerms]] != [llength $base_pins]} {
  error "the base floorplan has [llength $base_pins] pins, the final netlist [llength [$block getBTerms]] ports"
}

read_def -floorplan_initialize $results/2_frozen.def

# Blockages and obstructions
foreach entry $entries {
  switch [lindex $entry 0] {
    blockage {
      lassign $entry - x1 y1 x2 y2 soft density
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      if {$soft} {
        $blockage setSoft
      }
      if {$density > 0} {
        $blockage setMaxDensity $density
      }
    }
    obstruction {
      lassign $entry - layer x1 y1 x2 y2
      odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
}

# Placement status as in the base
foreach entry $entries {
  switch [lindex $entry 0] {
    macro { lassign $entry - name status }
    tap { lassign $entry - name - status }
    default continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name of the base is not in the final netlist"
  }
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] of the final netlist has no place in the base floorplan"
  }
}

foreach entry [lsearch -all -inline -index 0 $entries supply] {
  lassign $entry - name type
  add_global_connection -net $name -pin_pattern "^$name\$" [expr {$type eq "POWER" ? "-power" : "-ground"}]
}
global_connect

# Routing layers and design properties as the base floorplan left them
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach entry [lsearch -all -inline -index 0 $entries property] {
  lassign $entry - name type value
  switch $type {
    0 { odb::dbStringProperty_create $block $name $value }
    1 { odb::dbBoolProperty_create $block $name $value }
    2 { odb::dbIntProperty_create $block $name $value }
    3 { odb::dbDoubleProperty_create $block $name $value }
  }
}

# Regions other than the port register bands
# The operand queue's share regions are left out. The scan swap left them empty in the base, and
# filled with their flops they held 924 flops each in the strip below a slice, where legalization
# then fell 455 sites short beside the spare cells, and the queue's read pointer missed its flops
# by 179 ps at placement.
foreach entry [lsearch -all -inline -index 0 $entries region] {
  lassign $entry - name type boxes members
  if {[string match operand_share_* $name]} continue
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set missing 0
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    $region addInst $inst
  }
  puts "region $name: [expr {[llength $members] - $missing}] of the base's [llength $members] cells"
}

# Scan flops and port register bands, by the floorplan's own rules
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] { um $value }]
source flow/scan_swap.tcl
source flow/port_registers.tcl

# Load-return handshake beside its pins
# A beat's valid is the port's valid taken with the ready register, and it fans out to all four
# slices from the pins in the middle channel. Placed freely, the gate that forms it went 100 um up
# the channel beside the load-return queue's logic, and slice 3's input missed setup by 14 ps. The
# gate and the ready register stand in the port band within 12 um of the pins.
set ready_flop [$block findInst {u_load_return.ld_ret_ready$_DFF_P_}]
set slice_pin [$block findITerm {u_slice3/ld_ret_valid}]
if {$ready_flop ne "NULL" && $slice_pin ne "NULL"} {
  set beat_gate ""
  foreach iterm [[$slice_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set beat_gate [$iterm getInst] }
  }
  if {$beat_gate eq ""} { error "the slices' ld_ret_valid has no driver in the netlist" }
  set pin_box [[lindex [[$block findBTerm ld_ret_valid] getBPins] 0] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  lassign [dict get $bands bottom] - band_bottom - band_top
  set region [odb::dbRegion_create $block load_return_handshake]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($pin_x - 12.0) * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($pin_x + 12.0) * $dbu)}] [expr {round($band_top * $dbu)}]
  $region addInst $ready_flop
  $region addInst $beat_gate
  puts "load return: [$ready_flop getName] and [$beat_gate getName] within 12 um of the pins"
}

# Utilization of the floorplan
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set report [open $reports/2_floorplan.rpt w]
puts $report [format "core_width_um %.3f" [um [$core_box dx]]]
puts $report [format "core_height_um %.3f" [um [$core_box dy]]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
