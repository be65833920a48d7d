# Frozen floorplan of the final revision against the base, one level

set level $env(LEVEL)

proc load {def lefs} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    puts "FAIL frozen/$::level: $def could not be read"
    exit 1
  }
  return [$chip getBlock]
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc shape_count {count} { expr {$count == 1 ? "1 shape" : "$count shapes"} }
proc box_text {box} { join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] }

# Frozen objects of a layout by kind, each a dictionary of descriptions by name
proc frozen_objects {block} {
  set kinds [dict create outline {} pins {} macros {} taps {} keepout {} grid {}]

  dict set kinds outline die [box_text [$block getDieArea]]
  dict set kinds outline core [box_text [$block getCoreArea]]
  foreach grid [$block getTrackGrids] {
    set patterns {}
    foreach axis {X Y} {
      for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
        lassign [$grid getGridPattern$axis $index] origin count step
        lappend patterns "$axis [um $origin] [um $step] x $count"
      }
    }
    dict set kinds outline "tracks [[$grid getTechLayer] getName]" [join $patterns ", "]
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set kinds outline "row [$row getName]" \
      "[um $x] [um $y] [$row getOrient] [$row getSiteCount] sites of [um [$row getSpacing]]"
  }

  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] ([box_text $box]) [$bpin getPlacementStatus]"
      }
    }
    dict set kinds pins [$bterm getName] [join [lsort $shapes] ", "]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set place "[$master getName] at ([um $x] [um $y]) [$inst getOrient] [$inst getPlacementStatus]"
    if {[$master isBlock]} {
      dict set kinds macros [$inst getName] $place
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set kinds taps [$inst getName] $place
    }
  }

  # Keep-out: placement blockages and routing obstructions
  foreach blockage [$block getBlockages] {
    set text "placement ([box_text [$blockage getBBox]])"
    if {[$blockage isSoft]} { append text " soft" }
    if {[$blockage getMaxDensity] > 0} { append text " at [$blockage getMaxDensity]%" }
    dict incr keepout $text
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict incr keepout "[[$box getTechLayer] getName] ([box_text $box])"
  }
  if {[info exists keepout]} {
    dict for {text count} $keepout {
      dict set kinds keepout $text [shape_count $count]
    }
  }

  # Power grid: every strap, rail and via of the special nets, by net
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set shapes [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          dict incr shapes "via [$via getName] at ([um $x] [um $y])"
        } else {
          dict incr shapes "[[$box getTechLayer] getName] ([box_text $box]) [$box getWireShapeType]"
        }
      }
    }
    dict for {text count} $shapes {
      dict set kinds grid "[$net getName] $text" [shape_count $count]
    }
  }
  return $kinds
}

set base_block [load $env(BASE_DEF) $env(BASE_LEFS)]
set dbu [$base_block getDbUnitsPerMicron]
set base [frozen_objects $base_block]
set final [frozen_objects [load $env(FINAL_DEF) $env(FINAL_LEFS)]]

# Differences, a few lines of each kind and then the count
set shown 10
set failed {}
foreach kind {outline pins macros taps keepout grid} {
  set before [dict get $base $kind]
  set after [dict get $final $kind]
  set differences {}
  dict for {name text} $before {
    if {![dict exists $after $name]} {
      lappend differences "$name: $text in the base, missing in the final"
    } elseif {[dict get $after $name] ne $text} {
      lappend differences "$name: $text in the base, [dict get $after $name] in the final"
    }
  }
  dict for {name text} $after {
    if {![dict exists $before $name]} {
      lappend differences "$name: $text in the final, not in the base"
    }
  }
  if {[llength $differences] == 0} {
    if {[dict size $before] == 0} {
      puts "PASS frozen/$level/$kind: none in either"
    } else {
      puts "PASS frozen/$level/$kind: [dict size $before] items equal"
    }
    continue
  }
  foreach difference [lrange $differences 0 [expr {$shown - 1}]] {
    puts "FAIL frozen/$level/$kind/$difference"
  }
  puts "FAIL frozen/$level/$kind: [llength $differences] of [dict size $before] items differ"
  lappend failed $kind
}

if {[llength $failed]} {
  puts "FROZEN FAIL $level: [join $failed {, }]"
  exit 1
}
puts "FROZEN PASS $level"
