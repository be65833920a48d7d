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

# Whether a net comes from the core clock's port through buffers and inverters alone, with no
# clock gate between
proc core_clock_ungated {net} {
  global ungated_nets
  set name [$net getName]
  if {[dict exists $ungated_nets $name]} { return [dict get $ungated_nets $name] }
  set ungated [expr {"clk" in [lmap bterm [$net getBTerms] { $bterm getName }]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|CKBUF|CKINV)} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set ungated [core_clock_ungated [$input getNet]] }
    }
  }
  dict set ungated_nets $name $ungated
  return $ungated
}

proc hang_spare_flops {args} {
  global spare_clock_pins ungated_nets
  set block [ord::get_db_block]
  set ungated_nets [dict create]

  # Leaf nets of the ungated registers on the core clock, with each register's place
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![core_clock_ungated $net]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
  if {[llength $leaves] == 0} { error "spares: no register on the core clock outside the clock gates to hang the spare flops on" }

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
