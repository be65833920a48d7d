# Spare flops on the clock tree
# The tree builder balances every sink, and spare flops stand all over the level, some where no
# other register is. In the first final layout with spares they made the slice's tree 10 to 23 ps
# deeper and the top's mean clock arrival 28 ps later, which the top's input ports paid for. So
# they leave the clock net before the tree, and once it stands each is hung on the leaf net of the
# nearest register that no clock gate feeds, which keeps them on the ungated branch.

set spare_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_dff_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} continue
  lappend spare_clock_pins $iterm
  $iterm disconnect
}

# Whether a clock gate drives a net, through buffers and inverters
proc behind_gate {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} { return [dict get $gated_nets $name] }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|CKBUF|CKINV)} $master]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set gated [behind_gate [$input getNet]] }
      }
    }
  }
  dict set gated_nets $name $gated
  return $gated
}

proc hang_spare_flops {args} {
  global spare_clock_pins gated_nets
  set block [ord::get_db_block]
  set gated_nets [dict create]

  # Leaf nets of the ungated registers, with each register's place
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [behind_gate $net]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
  if {[llength $leaves] == 0} { error "spares: no register outside the clock gates to hang the spare flops on" }

  set longest 0
  foreach iterm $spare_clock_pins {
    lassign [[$iterm getInst] getLocation] sx sy
    set best 1e18
    set best_net ""
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < $best} {
        set best $distance
        set best_net $net
      }
    }
    $iterm connect $best_net
    set longest [expr {max($longest, $best)}]
  }
  puts [format "spares: %d spare flops hung on ungated leaf nets, the farthest %.1f um from a register on its net" \
    [llength $spare_clock_pins] [expr {$longest / double([$block getDbUnitsPerMicron])}]]
}
trace add execution clock_tree_synthesis leave hang_spare_flops
