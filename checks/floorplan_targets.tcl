# Holds a placed level and its flow settings to the specification's floorplan and scan targets
# Usage: openroad -exit checks/floorplan_targets.tcl with LEVEL, STAGE (floorplan, place or final), DEF and LEFS set
# Utilization is judged on the floorplan, as sized, and scan chains on the placed design.

set level $env(LEVEL)
set stage $env(STAGE)
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
# The top's settings read the partitions' timing views for each corner of a session, and this
# check needs none.
set corners {}
source flow/settings/$level.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }

proc check {name ok detail} {
  if {$ok} {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr ::failures
  }
}

# Targets of the specification
array set top_layer {exu_slice M6 exu_shuffle M6 cabrera_exu M7}
array set utilization_target {exu_slice 51.0 exu_shuffle 50.0}
array set chain_count {exu_slice 10 exu_shuffle 6 cabrera_exu 12}
set chain_limit 600
set utilization_tolerance 1.0

# Outlines frozen at RTL freeze: die and core corners in um
array set frozen_die {
  exu_slice {0 0 72.144 179.28}
  exu_shuffle {0 0 78.192 77.76}
  cabrera_exu {0 0 332.208 341.28}
}
array set frozen_core {
  exu_slice {2.16 2.16 69.984 177.12}
  exu_shuffle {2.16 2.16 76.032 75.6}
  cabrera_exu {2.16 2.16 330.048 339.12}
}

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
proc corners {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc same_box {actual expected} {
  foreach a $actual e $expected {
    if {abs($a - $e) > 0.0005} {
      return 0
    }
  }
  return 1
}
set die_corners [corners $die]
set core_corners [corners $core]
check outline/frozen_die [same_box $die_corners $frozen_die($level)] "die {$die_corners} against {$frozen_die($level)} um"
check outline/frozen_core [same_box $core_corners $frozen_core($level)] "core {$core_corners} against {$frozen_core($level)} um"
switch $level {
  exu_slice {
    check outline/tall [expr {$aspect > 1.5}] [format "%.2f x %.2f um, H/W %.2f" $die_width $die_height $aspect]
  }
  exu_shuffle {
    check outline/square [expr {abs($aspect - 1.0) <= 0.02}] [format "%.2f x %.2f um, H/W %.3f" $die_width $die_height $aspect]
  }
  cabrera_exu {
    check outline/aspect [expr {$aspect >= 1.0 && $aspect <= 1.3}] [format "%.2f x %.2f um, H/W %.3f" $die_width $die_height $aspect]
  }
}

# Utilization of a partition: standard cells, taps and macros over the core
if {$stage eq "floorplan" && [info exists utilization_target($level)]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  set target $utilization_target($level)
  check utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%% +/- %.1f" $utilization $target $utilization_tolerance]
}

# Routing layers in the flow settings
set highest [lindex [split $signal_layers -] end]
check routing/signal_layers [expr {$highest eq $top_layer($level)}] "signal layers $signal_layers, top $top_layer($level)"
set highest [lindex [split $clock_layers -] end]
check routing/clock_layers [expr {[string index $highest 1] <= [string index $top_layer($level) 1]}] "clock layers $clock_layers"

# Pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [[ord::get_db_block] getDbUnitsPerMicron]
  if {$y >= [$die yMax] - $edge} { return north }
  if {$y <= [$die yMin] + $edge} { return south }
  if {$x <= [$die xMin] + $edge} { return west }
  if {$x >= [$die xMax] - $edge} { return east }
  return inside
}

switch $level {
  exu_slice {
    set sides {north {op_* shf_* clk rst_n scan_*} south {ld_ret_* lsu_op_*}}
  }
  exu_shuffle {
    set sides {north {op_* clk rst_n scan_*} south {shf_*}}
  }
  cabrera_exu {
    set sides {west {issue_* axil_* clk axi_clk rst_n axi_rst_n scan_*} south {ld_ret_* lsu_op_*}}
  }
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  incr counted
  set actual [pin_side $bterm]
  if {$expected eq "" || $actual ne $expected} {
    lappend wrong "$name:$actual"
  }
}
check pins/sides [expr {[llength $wrong] == 0 && $counted > 0}] "$counted pins, [llength $wrong] off their edge [lrange $wrong 0 4]"

# Macro placement and orientation
if {$level eq "exu_slice"} {
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set west [expr {[$box xMax] < $centre}]
    set orient [$inst getOrient]
    # The pins lie on the macro's west edge in R0, so the west column is mirrored to face the centre.
    if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
      lappend wrong "[$inst getName]:$orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName]:[$inst getPlacementStatus]"
    }
  }
  check macros/orientation [expr {$macros == 8 && [llength $wrong] == 0}] "$macros macros, [llength $wrong] wrong [lrange $wrong 0 3]"
}

if {$level eq "cabrera_exu"} {
  # Partitions: slices in a row along the south edge, the shuffle above slices 1 and 2
  set slices {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      check partitions/present 0 "u_slice$index missing"
      continue
    }
    lappend slices $inst
  }
  set shuffle [$block findInst u_shuffle]
  if {[llength $slices] == 4 && $shuffle ne "NULL"} {
    set bottoms {}
    set gaps {}
    set previous ""
    foreach inst $slices {
      lappend bottoms [um [[$inst getBBox] yMin]]
      if {$previous ne ""} {
        lappend gaps [format %.2f [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]]
      }
      set previous $inst
    }
    set row [expr {[tcl::mathfunc::max {*}$bottoms] - [tcl::mathfunc::min {*}$bottoms] < 0.01}]
    set channels 1
    foreach gap $gaps {
      if {$gap <= 0 || $gap > 12.0} {
        set channels 0
      }
    }
    check partitions/row [expr {$row && $channels}] "slice bottoms $bottoms, channels $gaps um"
    set orients {}
    foreach inst $slices {
      lappend orients [$inst getOrient]
    }
    check partitions/orientation [expr {$orients eq {R0 R0 MY MY}}] "slices $orients"
    set shuffle_box [$shuffle getBBox]
    set slice1 [[lindex $slices 1] getBBox]
    set slice2 [[lindex $slices 2] getBBox]
    set above [expr {[$shuffle_box yMin] >= [$slice1 yMax]}]
    set centre [expr {([$shuffle_box xMin] + [$shuffle_box xMax]) / 2}]
    set between [expr {$centre >= [$slice1 xMin] && $centre <= [$slice2 xMax]}]
    check partitions/shuffle [expr {$above && $between}] [format "shuffle at %.1f, %.1f um" [um [$shuffle_box xMin]] [um [$shuffle_box yMin]]]
  }

  # Keep-out: size and place, no cell inside, a hard placement blockage and routing blockages on M1 to M6
  set x [expr {[$die xMin] + 0.75 * [$die dx]}]
  set y [expr {[$die yMin] + 2.0 / 3.0 * [$die dy]}]
  set half_width [expr {round(10.0 * $dbu)}]
  set half_height [expr {round(15.0 * $dbu)}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    if {abs([$box getDX] - 2 * $half_width) <= $dbu && abs([$box getDY] - 2 * $half_height) <= $dbu
        && abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $dbu && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $dbu} {
      set found 1
      set keepout $box
    }
  }
  check keepout/placement_blockage $found [format "20 x 30 um centred at %.1f, %.1f um" [um $x] [um $y]]
  if {$found} {
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        lappend inside [$inst getName]
      }
    }
    check keepout/cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 3]"
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6} {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    check keepout/routing_blockages [expr {[llength $missing] == 0}] "blocked [lsort -unique $layers], missing $missing"

    # Wires: no shape of any net on M1 to M6 over the keep-out, supply straps and rails included
    # Patches and via landings are taken as a square of the layer's width around their point.
    proc over_keepout {layer x1 y1 x2 y2} {
      global keepout
      if {$layer ni {M1 M2 M3 M4 M5 M6}} {
        return 0
      }
      set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
      expr {max($x1, $x2) + $half > [$keepout xMin] && min($x1, $x2) - $half < [$keepout xMax]
        && max($y1, $y2) + $half > [$keepout yMin] && min($y1, $y2) - $half < [$keepout yMax]}
    }
    set crossing {}
    foreach net [$block getNets] {
      set hit 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$sbox getTechLayer] getName]]
          }
          foreach layer $layers {
            if {[over_keepout $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
              set hit 1
            }
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL" && !$hit} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set point {}
        while {!$hit && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
          if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set point {}
          } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $point]} {
              set hit [over_keepout $layer {*}$point {*}$next]
            } else {
              set hit [over_keepout $layer {*}$next {*}$next]
            }
            set point $next
          } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA] && [llength $point]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach end {getBottomLayer getTopLayer} {
              if {[over_keepout [[$via $end] getName] {*}$point {*}$point]} {
                set hit 1
              }
            }
            set layer [[$decoder getLayer] getName]
          }
        }
      }
      if {$hit} {
        lappend crossing [$net getName]
      }
    }
    check keepout/wires [expr {[llength $crossing] == 0}] "[llength $crossing] nets on M1 to M6 over it [lrange $crossing 0 3]"
  }
}

if {$stage ne "place"} {
  if {$failures} {
    puts "TARGETS FAIL $level $stage: $failures failed"
    exit 1
  }
  puts "TARGETS PASS $level $stage"
  exit 0
}

# Scan chains: every flop but the synchronizers is a scan flop on a chain that runs from scan_in to scan_out
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    set kept 0
    foreach pattern $scan_keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend plain [$inst getName]
    }
  }
}
check scan/all_flops [expr {[llength $plain] == 0 && $flops > 0}] "$flops scan flops, [llength $plain] plain flops [lrange $plain 0 3]"

# Next scan input or scan output on a net, looking through the buffers and inverters that repair adds
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set next [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$next ne {}} {
        return $next
      }
    }
  }
  return {}
}

set chained 0
set chain_lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $length <= 100000} {
    set next [scan_next $net 0]
    if {[lindex $next 0] eq "port"} {
      set ended [lindex $next 1]
      break
    }
    if {[lindex $next 0] ne "flop"} {
      break
    }
    incr length
    set net [[[lindex $next 1] findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\]->$ended"
  }
  if {$length > 0} {
    lappend chain_lengths $length
    incr chained $length
  }
}
set own [llength $chain_lengths]
check scan/chains [expr {[llength $broken] == 0 && $own == $chain_count($level)}] \
  "$own chains of $chain_count($level), broken [lrange $broken 0 3]"
set longest [expr {$own ? [tcl::mathfunc::max {*}$chain_lengths] : 0}]
check scan/length [expr {$longest <= $chain_limit && $own > 0}] "longest $longest flops, limit $chain_limit"
check scan/coverage [expr {$chained == $flops}] "$chained of $flops scan flops on chains"

if {$failures} {
  puts "TARGETS FAIL $level $stage: $failures failed"
  exit 1
}
puts "TARGETS PASS $level $stage"
