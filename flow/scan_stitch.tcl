# Scan chains stitched by location, one clock domain per chain

# Port of the clock that reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set iterm $clock_pin
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc port_x {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend flops_by_clock [clock_source [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni [lmap chain $scan_chains { lindex $chain 0 }]} {
    error "scan: [llength [dict get $flops_by_clock $clock]] flops on clock '$clock' have no chain"
  }
}

set report [open $reports/3_place_scan.rpt w]
foreach chain_group $scan_chains {
  lassign $chain_group clock first count
  set flops [dict get $flops_by_clock $clock]

  # Chain numbers in the order of their scan inputs, west to east
  set numbers {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend numbers [list [port_x scan_in\[$index\]] $index]
  }
  set numbers [lmap entry [lsort -integer -index 0 $numbers] { lindex $entry 1 }]

  # Stripes of equal count, west to east
  # Each chain runs down the west half of its stripe and back up the east half, so both ends
  # lie near the pins.
  set placed [lmap inst $flops { list {*}[center $inst] $inst }]
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 2 }]

    # Scan input to the first flop
    set number [lindex $numbers $chain]
    set scan_in [$block findBTerm scan_in\[$number\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    [[lindex $order 0] findITerm SI] connect $net

    # Flop to flop
    for {set index 1} {$index < [llength $order]} {incr index} {
      set previous [[lindex $order [expr {$index - 1}]] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_${clock}_${chain}_$index]
        $previous connect $net
      }
      [[lindex $order $index] findITerm SI] connect $net
    }

    # Last flop to the scan output, in place of the tie cell of the RTL
    set scan_out [$block findBTerm scan_out\[$number\]]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    set last [[lindex $order end] findITerm QN]
    set net [$last getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_out getName]]
      $last connect $net
    }
    $scan_out connect $net

    puts $report [format "chain %-14s %-14s clock %-8s flops %d" [$scan_in getName] [$scan_out getName] $clock [llength $order]]
  }
}
close $report
