# Congestion around the sensor keep-out, from the global routes

source flow/platform.tcl
read_db $results/5_1_global.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Keep-out as the floorplan placed it: the placement blockage without a density limit
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$keepout eq ""} {
  error "congestion: no keep-out in the design"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set die [$block getDieArea]
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "exu_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}

# Routing layers and their tracks per micron across the wire's direction
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set steps [$grid getGridY]
  } else {
    set steps [$grid getGridX]
  }
  set pitch [expr {([lindex $steps end] - [lindex $steps 0]) / double([llength $steps] - 1)}]
  dict set layers [$layer getName] [list [$layer getDirection] $pitch]
}

# Nets that cross the keep-out's centre line, below it in the corridor and above it
# A net counts once a layer where one of its guides spans the line.
set centre_x [expr {($keepout_left + $keepout_right) / 2}]
set crossings [dict create]
set sides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set where {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $layers $layer]} continue
    if {[lindex [dict get $layers $layer] 0] ne "HORIZONTAL"} continue
    set box [$guide getBox]
    if {[$box xMin] > $centre_x || [$box xMax] < $centre_x} continue
    if {[$box yMax] <= $keepout_bottom} {
      dict set where below $layer 1
    } elseif {[$box yMin] >= $keepout_top} {
      dict set where above $layer 1
    }
  }
  foreach side {below above} {
    if {![dict exists $where $side]} continue
    dict set sides [$net getName] $side
    foreach layer [dict keys [dict get $where $side]] {
      dict incr crossings "$side $layer"
    }
  }
}

# Slice 3's exchange, each pin followed through the buffers that repair put on its wire
proc buffer_chain {net} {
  set chain [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND} || $next in $chain} continue
        lappend chain $next
        lappend queue $next
      }
    }
  }
  return $chain
}
set exchange [dict create below 0 above 0 none 0]
foreach iterm [[$block findInst u_slice3] getITerms] {
  if {![string match shf_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  set side none
  foreach net [buffer_chain [$iterm getNet]] {
    if {[dict exists $sides [$net getName]]} {
      set side [dict get $sides [$net getName]]
    }
  }
  dict incr exchange $side
}

set out [open $reports/5_global_keepout.rpt w]
puts $out [format "keep-out %.2f %.2f %.2f %.2f um" {*}[lmap value $keepout { expr {$value / double($dbu)} }]]
puts $out [format "corridor %.2f um, from the slices' top at %.2f um" \
  [expr {($keepout_bottom - $slice_top) / double($dbu)}] [expr {$slice_top / double($dbu)}]]
puts $out "nets crossing x = [format %.2f [expr {$centre_x / double($dbu)}]] um on each horizontal layer"
puts $out [format "%-6s %-6s %6s %7s %6s" side layer nets tracks usage]
foreach side {below above} {
  if {$side eq "below"} {
    set span [expr {$keepout_bottom - $slice_top}]
  } else {
    set span [expr {[$die yMax] - $keepout_top}]
  }
  dict for {layer entry} $layers {
    lassign $entry direction pitch
    if {$direction ne "HORIZONTAL"} continue
    set nets [expr {[dict exists $crossings "$side $layer"] ? [dict get $crossings "$side $layer"] : 0}]
    set tracks [expr {int($span / $pitch)}]
    puts $out [format "%-6s %-6s %6d %7d %5.1f%%" $side $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
puts $out "slice 3 exchange pins whose wires cross the line: [dict get $exchange below] below the keep-out,\
  [dict get $exchange above] above it, [dict get $exchange none] not crossing it"
close $out

# Congestion map
# Each gcell gets the guides that cover it on every layer, over the tracks it holds, and the
# picture shows the fuller of the two directions: black empty, yellow half full, red full.
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set column_count [llength $columns]
set row_count [llength $rows]
set gcell_width [expr {([lindex $columns end] - [lindex $columns 0]) / double($column_count - 1)}]
set gcell_height [expr {([lindex $rows end] - [lindex $rows 0]) / double($row_count - 1)}]
array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $layers $layer]} continue
    set direction [lindex [dict get $layers $layer] 0]
    set box [$guide getBox]
    set first_column [expr {int(([$box xMin] - [lindex $columns 0]) / $gcell_width)}]
    set last_column [expr {min($column_count - 1, int(([$box xMax] - 1 - [lindex $columns 0]) / $gcell_width))}]
    set first_row [expr {int(([$box yMin] - [lindex $rows 0]) / $gcell_height)}]
    set last_row [expr {min($row_count - 1, int(([$box yMax] - 1 - [lindex $rows 0]) / $gcell_height))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set key $direction,$column,$row
        if {[info exists demand($key)]} {
          incr demand($key)
        } else {
          set demand($key) 1
        }
      }
    }
  }
}
set capacity(HORIZONTAL) 0.0
set capacity(VERTICAL) 0.0
dict for {layer entry} $layers {
  lassign $entry direction pitch
  set span [expr {$direction eq "HORIZONTAL" ? $gcell_height : $gcell_width}]
  set capacity($direction) [expr {$capacity($direction) + $span / $pitch}]
}

set scale 4
set width [expr {$column_count * $scale}]
set height [expr {$row_count * $scale}]
set pixels ""
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  set row [expr {$y / $scale}]
  set line [binary format c 0]
  for {set x 0} {$x < $width} {incr x} {
    set column [expr {$x / $scale}]
    set usage 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      if {[info exists demand($direction,$column,$row)]} {
        set usage [expr {max($usage, $demand($direction,$column,$row) / $capacity($direction))}]
      }
    }
    set usage [expr {min(1.0, $usage)}]
    set red [expr {int(255 * min(1.0, 2 * $usage))}]
    set green [expr {int(255 * ($usage < 0.5 ? 2 * $usage : 2 * (1.0 - $usage)))}]
    set blue 0
    set cell_x [expr {[lindex $columns 0] + $column * $gcell_width}]
    set cell_y [expr {[lindex $rows 0] + $row * $gcell_height}]
    if {$cell_x < $keepout_right && $cell_x + $gcell_width > $keepout_left &&
        $cell_y < $keepout_top && $cell_y + $gcell_height > $keepout_bottom} {
      set blue 255
    }
    append line [binary format ccc $red $green $blue]
  }
  append pixels $line
}
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [open $reports/5_global_congestion.png wb]
puts -nonewline $png [binary format H* 89504e470d0a1a0a]
puts -nonewline $png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $png [png_chunk IEND ""]
close $png
