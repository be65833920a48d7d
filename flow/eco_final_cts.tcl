# Clock tree hook of the final slice: clock gates and the free branch matched across corners

if {[info exists env(BASE_CTS_HOOK)] && $env(BASE_CTS_HOOK) ne ""} {
  source $env(BASE_CTS_HOOK)
}

# Clock gates on LVT before the tree
# The repair after the tree swaps clock gates to LVT for setup, and so moves the registers behind a
# swapped gate after the tree was balanced around them (all five gates in the base, four in the
# first final layout). They are swapped here instead and kept as they are from the tree on. The
# tree builder sets the gate at its root back to RVT, and the balance below measures it so.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICG\w+_)R$} [[$inst getMaster] getName] -> stem]} continue
  set master [[ord::get_db] findMaster ${stem}L]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "clock: $swapped clock gates swapped to LVT"

# Free branch at the mean at both corners
# The tree is balanced at SS alone. Its gated branch starts with a clock gate, which slows down
# about 2.5 times from FF to SS, while the branch that reaches the registers without a gate (the
# port registers among them) is padded with LVT buffers and wire, which slow down about 1.5 times.
# In the first final layout that branch came 5 ps after the mean at SS and 10 ps after it at FF,
# and every input port register paid for the FF part in hold buffers, at about 2.5 ps of setup for
# each ps. The chain of single buffers at the head of the branch is changed here, by threshold
# swaps and removals, until the branch meets the mean at both corners.

proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc branch_offset {pins means} {
  estimate_parasitics -placement
  set offsets {}
  dict for {corner mean} $means {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    lappend offsets [expr {$total / [llength $pins] - $mean}]
  }
  return $offsets
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { return [$iterm getNet] }
  }
  return NULL
}

# Register clock pins below a net, and whether a clock gate lies on the way
proc branch_sinks {net} {
  set sinks {}
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set gated 1
    } elseif {[is_clock_buffer $inst]} {
      lassign [branch_sinks [output_net $inst]] below below_gated
      lappend sinks {*}$below
      set gated [expr {$gated || $below_gated}]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [$iterm getName]
    }
  }
  list $sinks $gated
}

# Top buffers of the free branches: buffers with no gate below, on a net that has one below
proc free_tops {net} {
  set tops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst]} continue
    lassign [branch_sinks [output_net $inst]] sinks gated
    if {$gated} {
      lappend tops {*}[free_tops [output_net $inst]]
    } elseif {[llength $sinks]} {
      set parent_gated [lindex [branch_sinks $net] 1]
      if {$parent_gated} {
        lappend tops $inst
      }
    }
  }
  return $tops
}

proc remove_clock_buffer {inst} {
  set in [input_net $inst]
  set out [output_net $inst]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc flavour_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_)L$} $name -> stem]} {
    return [[ord::get_db] findMaster ${stem}R]
  }
  if {[regexp {^(.*_)R$} $name -> stem]} {
    return [[ord::get_db] findMaster ${stem}L]
  }
  return NULL
}

proc balance_free_branches {args} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set root [[$block findBTerm clk] getNet]

  foreach top [free_tops $root] {
    # Chain of single buffers from the top of the branch
    set chain [list $top]
    while 1 {
      set loads [lsearch -all -inline -not [lmap iterm [[output_net [lindex $chain end]] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
      }] {}]
      if {[llength $loads] != 1 || ![is_clock_buffer [lindex $loads 0]]} break
      lappend chain [lindex $loads 0]
    }
    # Spare flops share the branch but stand across the level, so the sample is of the others.
    set sinks [lindex [branch_sinks [output_net $top]] 0]
    set sample [lrange [lsearch -all -inline -not -glob $sinks spare_*] 0 9]
    set names [lmap inst $chain { $inst getName }]
    lassign [branch_offset $sample $means] slow fast
    puts [format "clock: free branch at %s, %d registers, chain %s, %.1f ps at SS and %.1f ps at FF from the mean" \
      [$top getName] [llength $sinks] $names $slow $fast]

    # Effect of each edit, one at a time: a threshold swap measured, a removal taken as the stage delay
    set edits {}
    foreach inst $chain {
      set name [$inst getName]
      set twin [flavour_twin $inst]
      if {$twin ne "NULL"} {
        set master [$inst getMaster]
        $inst swapMaster $twin
        lassign [branch_offset $sample $means] swapped_slow swapped_fast
        $inst swapMaster $master
        dict set edits $name swap [list [expr {$swapped_slow - $slow}] [expr {$swapped_fast - $fast}]]
      }
      set next_pin [lindex [lsearch -all -inline -not [lmap iterm [[output_net $inst] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getName] : ""}
      }] {}] 0]
      set input_pin [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? [$iterm getName] : ""}
      }] {}] 0]
      set stage {}
      foreach corner {slow fast} {
        lappend stage [expr {[clock_arrival $input_pin $corner] - [clock_arrival $next_pin $corner]}]
      }
      dict set edits $name remove $stage
    }
    estimate_parasitics -placement

    # Best set of edits by the sum of their effects, at most two removals and one buffer kept
    set best [list [expr {max(abs($slow), abs($fast))}] {}]
    set count [llength $chain]
    set combinations 1
    for {set i 0} {$i < $count} {incr i} { set combinations [expr {$combinations * 3}] }
    for {set code 0} {$code < $combinations} {incr code} {
      set plan {}
      set value $code
      set removals 0
      set total_slow $slow
      set total_fast $fast
      foreach name $names {
        set choice [lindex {keep swap remove} [expr {$value % 3}]]
        set value [expr {$value / 3}]
        if {$choice eq "keep"} continue
        if {![dict exists $edits $name $choice]} { set plan invalid; break }
        if {$choice eq "remove"} { incr removals }
        lassign [dict get $edits $name $choice] delta_slow delta_fast
        set total_slow [expr {$total_slow + $delta_slow}]
        set total_fast [expr {$total_fast + $delta_fast}]
        lappend plan $name $choice
      }
      if {$plan eq "invalid" || $removals > 2 || $removals >= $count} continue
      set cost [expr {max(abs($total_slow), abs($total_fast))}]
      if {$cost < [lindex $best 0] - 1.0 ||
          ($cost < [lindex $best 0] + 0.5 && [llength $plan] < [llength [lindex $best 1]])} {
        set best [list $cost $plan]
      }
    }

    foreach {name choice} [lindex $best 1] {
      set inst [$block findInst $name]
      if {$choice eq "swap"} {
        $inst swapMaster [flavour_twin $inst]
      } else {
        remove_clock_buffer $inst
      }
    }
    lassign [branch_offset $sample $means] slow fast
    puts [format "clock: free branch edits {%s}, now %.1f ps at SS and %.1f ps at FF from the mean" \
      [lindex $best 1] $slow $fast]
  }

  # The repair after the tree would swap the gates again, so they are kept as they are.
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Spare flops are hung on the tree first, so that the free branch is matched with their load on it.
source flow/spare_clock.tcl
trace add execution clock_tree_synthesis leave balance_free_branches

