# Frozen part of the base floorplan, for the final revision's start

source flow/platform.tcl
read_db $env(BASE_DB)
set block [ord::get_db_block]

# Inventory for the start stage
# The floorplan DEF can only place objects that the new design already holds, so the names of the
# taps, supply nets and pins go into a list of their own, with the placement status of every kept
# instance, since DEF has no FIRM status, and the design's properties, which DEF does not carry.
set inventory [open $results/2_frozen.list w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    puts $inventory [list supply [$net getName] [$net getSigType]]
  }
}
foreach bterm [$block getBTerms] {
  puts $inventory [list pin [$bterm getName]]
}

# Design properties, which DEF does not carry
foreach property [odb::dbProperty_getProperties $block] {
  puts $inventory [list property [$property getName] [$property getType] [$property getValue]]
}

# Regions
# Their members are netlist cells. Port register bands are drawn again from the new netlist by the
# floorplan's own rule, and any other region keeps its boxes and takes the cells of the same names.
foreach region [$block getRegions] {
  if {![string match port_registers_* [$region getName]]} {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set members [lmap inst [$region getRegionInsts] { $inst getName }]
    puts $inventory [list region [$region getName] [$region getRegionType] $boxes $members]
  }
  odb::dbRegion_destroy $region
}

# Blockages and obstructions, in the base's order
# DEF does not keep their order, and placement depends on it, so they leave the DEF and are made
# again from the list.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $inventory [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $inventory [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blockages [llength [$block getBlockages]]
set obstructions [llength [$block getObstructions]]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Macros and taps stay, with only their supply pins connected
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $inventory [list macro [$inst getName] [$inst getPlacementStatus]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    puts $inventory [list tap [$inst getName] [$master getName] [$inst getPlacementStatus]]
  } else {
    odb::dbInst_destroy $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# Signal nets go, but for the one on each pin
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
}
close $inventory

puts "frozen: [llength [$block getInsts]] macros and taps, [llength [$block getBTerms]] pins,\
 $blockages blockages, $obstructions obstructions"
write_def $results/2_frozen.def
