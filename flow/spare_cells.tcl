# Spare cells in clusters, placed after the first global placement and before scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents: master, count and the kind in each cell's name
# The kit has no MUX2, so a mux is an AO22 or AOI22 with an INV on its select. An AO22 with one pair
# left tied low is an AND2, and an AOI22 or OAI22 likewise a NAND2. Decoding an address takes a NOR2
# for each pair of bits that must be low, so a cluster holds three NOR2s and two of each other kind.
set spare_contents {
  SDFHx1_ASAP7_75t_R  2 dff
  NAND2x1_ASAP7_75t_R 2 nand2
  NOR2x1_ASAP7_75t_R  3 nor2
  AO22x1_ASAP7_75t_R  2 ao22
  AOI22x1_ASAP7_75t_R 2 aoi22
  OAI22x1_ASAP7_75t_R 2 oai22
  INVx1_ASAP7_75t_R   2 inv
  BUFx2_ASAP7_75t_R   2 buf
}
# The top's logic is control, whose changes are mostly AND and OR terms of register bits and
# decoded addresses, so its clusters hold a third AO22, NAND2 and INV.
if {$level eq "cabrera_exu"} {
  set spare_contents {
    SDFHx1_ASAP7_75t_R  2 dff
    NAND2x1_ASAP7_75t_R 3 nand2
    NOR2x1_ASAP7_75t_R  3 nor2
    AO22x1_ASAP7_75t_R  3 ao22
    AOI22x1_ASAP7_75t_R 2 aoi22
    OAI22x1_ASAP7_75t_R 2 oai22
    INVx1_ASAP7_75t_R   3 inv
    BUFx2_ASAP7_75t_R   2 buf
  }
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_loads 16

# Every standard cell lies within this reach of a cluster, and the spares make up about this share
# of the cells around each cluster.
set spare_reach 40.0
set spare_share 0.01

# Candidate sites are the centres of the placed cells in tiles of this size.
set tile 8.0

# Cells in a cluster stand in rows of this width, one site apart.
set cluster_width 4.32

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Areas that take no spare: macros and partitions with their halo, hard blockages, the port register bands
set halo 1.08
set blocked {}
set block_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  lappend block_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach region [$block getRegions] {
  if {![string match port_registers_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
  }
  return 0
}

# Standard cells as placed, and their weight in each tile
# Global placement leaves a few cells over the macros and partitions, which legalization moves to
# their edges later, so these count towards the share but not towards the cover.
set cells {}
set tiles [dict create]
set over_blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {[inside $x $y $block_boxes]} {
    incr over_blocks
    continue
  }
  lappend cells [list $x $y]
  set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] count sx sy
    dict set tiles $key [list [expr {$count + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
  } else {
    dict set tiles $key [list 1 $x $y]
  }
}

# Candidates: the centre of every tile of the core outside the blocked areas, with the count of
# placed cells in that tile
set core_box [$block getCoreArea]
set candidates {}
for {set column 0} {($column + 0.5) * $tile < [um [$core_box xMax]]} {incr column} {
  for {set row 0} {($row + 0.5) * $tile < [um [$core_box yMax]]} {incr row} {
    set x [expr {($column + 0.5) * $tile}]
    set y [expr {($row + 0.5) * $tile}]
    if {$x < [um [$core_box xMin]] || $y < [um [$core_box yMin]] || [inside $x $y $blocked]} continue
    set count 0
    if {[dict exists $tiles [list $column $row]]} {
      set count [lindex [dict get $tiles [list $column $row]] 0]
    }
    lappend candidates [list $x $y $count]
  }
}

# Greedy cover
# Each tile's centre of cells stands in for its cells, so the reach is cut by half a tile's
# diagonal, and every cell is checked against the full reach below.
set cover_reach [expr {$spare_reach - $tile / sqrt(2.0)}]
set reach2 [expr {$cover_reach * $cover_reach}]
set uncovered [lmap {key value} $tiles { lassign $value count sx sy; list [expr {$sx / $count}] [expr {$sy / $count}] $count $key }]

# Cells that no site can reach, such as those in the one-micron rows beside a partition's outer
# edge, where no flop fits, are left out of the cover and reported.
set unreachable [dict create]
set uncovered [lmap point $uncovered {
  lassign $point px py count key
  set reached 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {($px - $cx) ** 2 + ($py - $cy) ** 2 <= $reach2} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    dict set unreachable $key $count
    continue
  }
  set point
}]
set sites {}
while {[llength $uncovered] > 0} {
  set best ""
  set best_weight 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set weight 0
    foreach point $uncovered {
      lassign $point px py count
      if {($px - $cx) ** 2 + ($py - $cy) ** 2 <= $reach2} { incr weight $count }
    }
    if {$weight > $best_weight} {
      set best $candidate
      set best_weight $weight
    }
  }
  if {$best eq ""} {
    error "spares: [llength $uncovered] tiles of cells lie beyond every candidate site, the first at ([format %.1f [lindex $uncovered 0 0]], [format %.1f [lindex $uncovered 0 1]]) um"
  }
  lassign $best cx cy
  lappend sites [list $cx $cy]
  set uncovered [lmap point $uncovered {
    lassign $point px py
    if {($px - $cx) ** 2 + ($py - $cy) ** 2 <= $reach2} continue
    set point
  }]
}
set cover_sites [llength $sites]

# More clusters where the logic is dense
# Each cell counts towards its nearest cluster. Clusters are added, each at the candidate that takes
# the most cells from the busiest cluster, until the spares reach their share of the level and no
# cluster serves more than one and a half times the cells that its share gives it. So the spares
# follow the logic, and a change in dense logic finds spares near it.
set per_cluster 0
foreach {master count kind} $spare_contents { incr per_cluster $count }
set wanted [expr {int(ceil($spare_share * ([llength $cells] + $over_blocks) / double($per_cluster)))}]
set most_served [expr {1.5 * $per_cluster / $spare_share}]
set points [lmap {key value} $tiles { lassign $value count sx sy; list [expr {$sx / $count}] [expr {$sy / $count}] $count }]
proc nearest_site {x y sites} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {($sx - $x) ** 2 + ($sy - $y) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}
while 1 {
  set served [lrepeat [llength $sites] 0]
  set assigned {}
  foreach point $points {
    lassign $point px py count
    lassign [nearest_site $px $py $sites] index distance
    lset served $index [expr {[lindex $served $index] + $count}]
    lappend assigned [list $px $py $count $index $distance]
  }
  set busiest [lindex [lsort -integer -decreasing -index 1 [lmap value $served index [lsearch -all $served *] { list $index $value }]] 0]
  lassign $busiest busy load
  if {[llength $sites] >= $wanted && $load <= $most_served} break

  # Candidate that takes the most of the busiest cluster's cells
  set mine [lsearch -all -inline -integer -index 3 $assigned $busy]
  set best ""
  set best_gain 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set gain 0
    foreach point $mine {
      lassign $point px py count - distance
      if {($px - $cx) ** 2 + ($py - $cy) ** 2 < $distance} { incr gain $count }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best eq ""} break
  lappend sites [lrange $best 0 1]
}

# Rows by height, for packing
set site_width 0.0
set row_height 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [um [$row getSpacing]]
  set row_height [um [$box dy]]
  lappend rows [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set rows [lsort -real -index 0 $rows]

# Taps are already fixed, so the packer steps around them too.
set taken $blocked
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  lappend taken [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# One cluster: cells in rows from the row nearest its site outwards, each row filled west to east
# from the site's west edge
proc pack_cluster {cx cy masters} {
  global rows taken site_width cluster_width
  set by_distance [lsort -real -index 0 [lmap row $rows { list [expr {abs([lindex $row 0] - $cy)}] {*}$row }]]
  set places {}
  set queue $masters
  foreach entry $by_distance {
    if {[llength $queue] == 0} break
    lassign $entry - y row_left row_right orient
    set x [expr {$row_left + round(($cx - $cluster_width / 2.0 - $row_left) / $site_width) * $site_width}]
    set x_end [expr {min($x + $cluster_width, $row_right)}]
    if {$x < $row_left} { set x $row_left }
    while {[llength $queue] > 0} {
      set master [lindex $queue 0]
      set width [expr {[um [$master getWidth]]}]
      set height [expr {[um [$master getHeight]]}]
      if {$x + $width > $x_end + 1e-6} break
      if {[overlaps [expr {$x + 1e-6}] [expr {$y + 1e-6}] [expr {$x + $width - 1e-6}] [expr {$y + $height - 1e-6}] $taken]} {
        set x [expr {$x + $site_width}]
        continue
      }
      lappend places [list $master $x $y $orient]
      lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set queue [lrange $queue 1 end]
      set x [expr {$x + $width + $site_width}]
    }
  }
  if {[llength $queue] > 0} {
    error "spares: no room for [llength $queue] cells near ($cx, $cy)"
  }
  return $places
}

# Spare flops stand only where a register on the core clock that no clock gate feeds lies within
# this distance. They are hung on such a register's leaf of the clock tree once it is built, and a
# longer wire there would clock that leaf's registers late. In the slice only the port registers
# are ungated, so there the flops stand in the clusters by the port bands. Registers on axi_clk do
# not count, since a spare flop belongs to the core clock.
set flop_reach 15.0
set ungated {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || "clk" ni [lmap bterm [$net getBTerms] { $bterm getName }]} continue
  set box [$inst getBBox]
  lappend ungated [list [um [$box xMin]] [um [$box yMin]]]
}
proc near_ungated {x y} {
  global ungated flop_reach
  foreach register $ungated {
    lassign $register rx ry
    if {abs($rx - $x) + abs($ry - $y) <= $flop_reach} { return 1 }
  }
  return 0
}

# Nets the spare flops join: the ungated clock and the scan enable
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [$db findMaster $tie_master]

set report [open $reports/3_place_spares.rpt w]
set totals [dict create]
set spares {}
set number 0
foreach site [lsort -real -index 1 [lsort -real -index 0 $sites]] {
  lassign $site cx cy
  set cluster [format %02d $number]
  incr number

  # Cells of the cluster, and enough tie cells for their inputs
  set with_flops [near_ungated $cx $cy]
  set masters {}
  set names {}
  foreach {master_name count kind} $spare_contents {
    if {$kind eq "dff" && !$with_flops} continue
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [$db findMaster $master_name]
      lappend names spare_${cluster}_${kind}_$index
    }
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} { incr inputs }
    }
  }
  set tie_count [expr {int(ceil($inputs / double($tie_loads)))}]
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend masters $tie
    lappend names spare_${cluster}_tie_$index
  }

  set places [pack_cluster $cx $cy $masters]
  set ties {}
  set insts {}
  foreach place $places name $names {
    lassign $place master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    if {[$master getName] eq $tie_master} {
      set net [odb::dbNet_create $block ${name}_lo]
      [$inst findITerm L] connect $net
      lappend ties $net
    } else {
      lappend insts $inst
    }
    dict incr totals [$master getName]
    lappend spares $inst
  }

  # Inputs tied low, at most tie_loads to a tie cell. Flops take the clock and the scan enable, and
  # their scan input is left to the stitching.
  set loads 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default {
          $iterm connect [lindex $ties [expr {$loads / $tie_loads}]]
          incr loads
        }
      }
    }
  }
  puts $report [format "cluster %s at (%.2f, %.2f) um: %d cells, %d tie cells%s" $cluster $cx $cy [llength $places] $tie_count \
    [expr {$with_flops ? "" : ", no flops (no ungated register within $flop_reach um)"}]]
}
global_connect

# Spare gates and tie cells are kept by every later repair. The flops stay free, since the clock
# tree builder stops on a flop that it may not touch.
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Reach of every standard cell to its nearest cluster, apart from those that no site can reach
set centres [lmap site $sites { lrange $site 0 1 }]
set farthest 0.0
set farthest_at {}
set beyond 0
set beyond_farthest 0.0
foreach cell $cells {
  lassign $cell x y
  set nearest 1e9
  foreach centre $centres {
    lassign $centre sx sy
    set distance [expr {($sx - $x) ** 2 + ($sy - $y) ** 2}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {[dict exists $unreachable [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]]} {
    incr beyond
    set beyond_farthest [expr {max($beyond_farthest, sqrt($nearest))}]
  } elseif {$nearest > $farthest} {
    set farthest $nearest
    set farthest_at $cell
  }
}
set farthest [expr {sqrt($farthest)}]

puts $report ""
puts $report [format "clusters %d (%d for the %.0f um reach, the rest for the %.0f%% share where the logic is dense)" [llength $sites] $cover_sites $spare_reach [expr {100 * $spare_share}]]
dict for {master count} $totals {
  puts $report [format "master %-22s %d" $master $count]
}
set spare_total [llength $spares]
set placed [expr {[llength $cells] + $over_blocks}]
puts $report [format "spare cells %d, %.2f%% of the %d placed cells" $spare_total [expr {100.0 * $spare_total / $placed}] $placed]
puts $report [format "cells over a macro or partition before legalization, left out of the cover %d" $over_blocks]
puts $report [format "largest distance from a standard cell to its nearest cluster %.1f um, at (%.1f, %.1f)" $farthest {*}$farthest_at]
puts $report [format "cells beyond the reach of any site %d, the farthest %.1f um from a cluster" $beyond $beyond_farthest]
close $report
puts "spares: $spare_total cells in [llength $sites] clusters, farthest cell [format %.1f $farthest] um from a cluster"
if {$farthest > $spare_reach} {
  error "spares: a cell lies [format %.1f $farthest] um from its nearest cluster, beyond the $spare_reach um reach"
}

# Spares stand aside during the timing-driven placement
# Placed first as fixed cells, the spares moved the level's logic: in the final top the scheduler
# and the load-return handshake came out 60 to 90 ps short at the clock tree, where the same flow
# without spares met timing. So they leave the layout for the next global placement, with every
# connection kept, and return to their sites once it has run, so that legalization alone makes
# room for them.
set stashed_spares {}
proc stash_spares {args} {
  global stashed_spares
  set block [ord::get_db_block]
  set stashed_spares {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    lappend stashed_spares [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst isDoNotTouch] $pins]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
  }
}
proc restore_spares {args} {
  global stashed_spares
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach entry $stashed_spares {
    lassign $entry name master location orient dont_touch pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
    $inst setDoNotTouch $dont_touch
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_*_lo [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  global_connect
  trace remove execution global_placement enter stash_spares
  trace remove execution global_placement leave restore_spares
}
trace add execution global_placement enter stash_spares
trace add execution global_placement leave restore_spares
