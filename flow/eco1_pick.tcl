# Map of a metal-only ECO: each gate of the change takes the nearest free spare of its kind, and the
# signals it reads are found in the routed database. Writes the map that flow/eco1.tcl applies.

source flow/platform.tcl
read_db $env(START_DB)
read_sdc $env(SDC)
read_spef $env(START_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "pick: no instance $name" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares that can take each kind of gate, with the pin that each input of the gate goes to and the
# output. With its other inputs left tied low, an AOI22 on A1 and A2, or an OAI22 on A1 and B1, is a
# NAND2.
set kinds {
  nand2 {{nand2 {A A B B} Y} {aoi22 {A A1 B A2} Y} {oai22 {A A1 B B1} Y}}
  nor2  {{nor2 {A A B B} Y}}
  inv   {{inv {A A} Y}}
  ao22  {{ao22 {A1 A1 A2 A2 B1 B1 B2 B2} Y}}
  dff   {{dff {D D} QN}}
}

# The change, as written
set signals [dict create]
set gates {}
set drives {}
proc existing {name inst pin} {
  global signals
  set inst [find_inst $inst]
  if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "pick: [$inst getName]/$pin is on no net" }
  dict set signals $name [list existing [$inst getName] $pin [centre $inst]]
}
proc tree {name inst pin polarity} {
  global signals
  dict set signals $name [list tree [[find_inst $inst] getName] $pin $polarity]
}
proc port {name port_name} {
  global signals
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} { error "pick: port $port_name meets [llength $loads] pins, not one buffer" }
  dict set signals $name [list port $port_name [centre [[lindex $loads 0] getInst]]]
}
proc gate {name kind inputs} {
  global gates
  lappend gates [list $name $kind $inputs]
}
proc drive {inst pin signal} {
  global drives
  lappend drives [list [[find_inst $inst] getName] $pin $signal]
}
source $env(ECO_LOGIC)

# Free spares by kind: every input still on a tie net
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
  if {$kind in {tie buf}} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_*_lo [$net getName]]} { set tied 0 }
  }
  if {$tied} { dict lappend free $kind [list [$inst getName] {*}[centre $inst]] }
}

# Anchor of each gate: the centre of the layout's pins that it joins, its inputs and the flop inputs
# that it drives; a gate that joins only other new gates takes their centre.
set places [dict create]
proc known_place {signal} {
  global signals places
  if {[dict exists $places $signal]} { return [dict get $places $signal] }
  if {[dict exists $signals $signal]} {
    set entry [dict get $signals $signal]
    switch [lindex $entry 0] {
      existing { return [lindex $entry 3] }
      port { return [lindex $entry 2] }
      tree { return [centre [find_inst [lindex $entry 1]]] }
    }
  }
  return ""
}
foreach round {1 2 3 4} {
  foreach entry $gates {
    lassign $entry name kind inputs
    set points {}
    set neighbours {}
    foreach {pin signal} $inputs {
      if {[dict exists $signals $signal]} {
        lappend points [known_place $signal]
      } elseif {[dict exists $places $signal]} {
        lappend neighbours [dict get $places $signal]
      }
    }
    foreach other $gates {
      lassign $other other_name - other_inputs
      if {$name in [dict values $other_inputs] && [dict exists $places $other_name]} {
        lappend neighbours [dict get $places $other_name]
      }
    }
    foreach target $drives {
      lassign $target cell - signal
      if {$signal eq $name} { lappend points [centre [find_inst $cell]] }
    }
    if {[llength $points] == 0} { set points $neighbours }
    if {[llength $points] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set places $name [list $x $y]
  }
}

# Setup slack at SS of each flop input that a gate takes over. Gates at inputs with less than
# critical_slack choose their spares first and keep them, since the spare's wire is added to a path
# that had only that slack. The rest go in the order written.
set critical_slack 250.0
set ample_slack 250.0
set target_slack [dict create]
foreach target $drives {
  lassign $target cell pin signal
  set slack [get_property [get_pins "[string map {\\ {}} $cell]/$pin"] slack_max]
  dict set target_slack $signal $slack
}
set first {}
set rest {}
foreach entry $gates {
  set name [lindex $entry 0]
  set slack [expr {[dict exists $target_slack $name] ? [dict get $target_slack $name] : 1e9}]
  if {$slack < $critical_slack} {
    lappend first [list $slack $entry]
  } else {
    lappend rest $entry
  }
}
set gates [concat [lmap item [lsort -real -index 0 $first] { lindex $item 1 }] $rest]

# Nearest free spare of the kind
set chosen [dict create]
foreach entry $gates {
  lassign $entry name kind inputs
  if {![dict exists $places $name]} { error "pick: gate $name joins nothing that has a place" }
  lassign [dict get $places $name] x y
  set best -1
  set best_distance 1e9
  foreach form [dict get $kinds $kind] {
    set spare_kind [lindex $form 0]
    if {![dict exists $free $spare_kind]} continue
    set index 0
    foreach spare [dict get $free $spare_kind] {
      lassign $spare spare_name sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_form $form
        set best_distance $distance
      }
      incr index
    }
  }
  if {$best < 0} { error "pick: no free spare left for $name ($kind)" }
  lassign $best_form spare_kind pins output
  set spare [lindex [dict get $free $spare_kind] $best]
  dict set free $spare_kind [lreplace [dict get $free $spare_kind] $best $best]
  dict set chosen $name [list [lindex $spare 0] $best_distance $pins $output]
  # The gate now stands at its spare, which its neighbours' anchors follow.
  dict set places $name [lrange $spare 1 2]
}

# Shorter wires: each gate moves to another free spare that can take it where that shortens the
# wires to everything it joins, in passes until no move helps. The first choice goes by each gate
# alone, so a chain of new gates could zigzag between clusters.
# Each joined pin counts by weight: a flop input that the gate drives four times, a pin of the
# layout two, and a new gate one, shared out over the readers of a signal that fans out, so that a
# control signal read by many gates does not pull them together.
proc readers_of {signal} {
  global gates
  set count 0
  foreach entry $gates {
    if {$signal in [dict values [lindex $entry 2]]} { incr count }
  }
  return [expr {max($count, 1)}]
}
proc joined_points {name} {
  global gates drives places signals
  set points {}
  foreach entry $gates {
    lassign $entry gate_name - inputs
    if {$gate_name eq $name} {
      foreach {pin signal} $inputs {
        set place [known_place $signal]
        if {$place eq ""} continue
        set weight [expr {[dict exists $signals $signal] ? 2.0 : 1.0 / [readers_of $signal]}]
        lappend points [list {*}$place $weight]
      }
    } elseif {$name in [dict values $inputs]} {
      lappend points [list {*}[dict get $places $gate_name] [expr {1.0 / [readers_of $name]}]]
    }
  }
  foreach target $drives {
    lassign $target cell - signal
    if {$signal eq $name} { lappend points [list {*}[centre [find_inst $cell]] 4.0] }
  }
  return $points
}
proc wire_cost {x y points} {
  set cost 0.0
  foreach point $points {
    lassign $point px py weight
    set cost [expr {$cost + $weight * (abs($px - $x) + abs($py - $y))}]
  }
  return $cost
}
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach entry $gates {
    lassign $entry name kind
    if {[dict exists $target_slack $name] && [dict get $target_slack $name] < $critical_slack} continue
    set points [joined_points $name]
    lassign [dict get $places $name] x y
    set best_cost [expr {[wire_cost $x $y $points] - 0.5}]
    set best ""
    foreach form [dict get $kinds $kind] {
      set spare_kind [lindex $form 0]
      if {![dict exists $free $spare_kind]} continue
      set index 0
      foreach spare [dict get $free $spare_kind] {
        lassign $spare - sx sy
        set cost [wire_cost $sx $sy $points]
        if {$cost < $best_cost} {
          set best [list $form $index]
          set best_cost $cost
        }
        incr index
      }
    }
    if {$best eq ""} continue
    lassign $best form index
    lassign $form spare_kind pins output
    set spare [lindex [dict get $free $spare_kind] $index]
    dict set free $spare_kind [lreplace [dict get $free $spare_kind] $index $index]
    set old [lindex [dict get $chosen $name] 0]
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} $old -> old_kind
    dict lappend free $old_kind [list $old $x $y]
    dict set chosen $name [list [lindex $spare 0] 0.0 $pins $output]
    dict set places $name [lrange $spare 1 2]
    incr moved
  }
  if {$moved == 0} break
}

# Distance of each gate's spare from the centre of what it joins, for the map
dict for {name choice} $chosen {
  set points [joined_points $name]
  lassign [dict get $places $name] x y
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  dict set chosen $name [lreplace $choice 1 1 [expr {hypot($x - $cx, $y - $cy)}]]
}

# A tree signal is taken from the net of its polarity nearest the root of the tree, since the
# buffers further down carry the arrival of a long chain, but not from the root flop's own pin,
# whose load slows the whole tree; among those from the one nearest to the gates that read it.
proc tree_nets {inst pin polarity} {
  set root [[find_inst $inst] findITerm $pin]
  set found {}
  set walk [list [list [$root getNet] same $root]]
  for {set depth 0} {$depth < 16 && [llength $walk] > 0} {incr depth} {
    set next {}
    foreach item $walk {
      lassign $item net sense driver
      if {$sense eq $polarity} { lappend found [list $driver $net] }
    }
    if {[llength $found] > 0 && $depth > 0} { return $found }
    set found {}
    foreach item $walk {
      lassign $item net sense driver
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$cell getMaster] getName] -> type]} continue
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal]} {
            set out_sense [expr {$type eq "INV" ? ($sense eq "same" ? "inverted" : "same") : $sense}]
            lappend next [list [$out getNet] $out_sense $out]
          }
        }
      }
    }
    set walk $next
  }
  return $found
}
dict for {name entry} $signals {
  if {[lindex $entry 0] ne "tree"} continue
  lassign $entry - inst pin polarity
  set readers {}
  foreach gate_entry $gates {
    lassign $gate_entry gate_name - inputs
    if {$name in [dict values $inputs]} { lappend readers [dict get $places $gate_name] }
  }
  set best ""
  set best_distance 1e9
  foreach candidate [tree_nets $inst $pin $polarity] {
    lassign $candidate driver net
    lassign [centre [$driver getInst]] dx dy
    set distance 0.0
    foreach reader $readers {
      lassign $reader rx ry
      set distance [expr {$distance + hypot($rx - $dx, $ry - $dy)}]
    }
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "pick: no net of $inst/$pin's tree has the $polarity polarity" }
  dict set signals $name [list existing [[$best getInst] getName] [[$best getMTerm] getName] [centre [$best getInst]]]
}

# The map
set map [open $env(ECO_MAP) w]
puts $map "# ECO 1 map, generated by flow/eco1_pick.tcl from eco/eco1_logic.tcl on the final top's routed"
puts $map "# database (make eco1-map). Each gate names its spare and the distance from the spare to the"
puts $map "# centre of the pins that the gate joins, and a gate that takes over a flop input the setup"
puts $map "# slack that input had."
puts $map ""
puts $map "# Signals already in the layout"
dict for {name entry} $signals {
  switch [lindex $entry 0] {
    existing { puts $map [list existing $name [lindex $entry 1] [lindex $entry 2]] }
    port { puts $map [list port $name [lindex $entry 1]] }
  }
}
puts $map ""
puts $map "# Gates on spares"
foreach entry $gates {
  lassign $entry name kind inputs
  lassign [dict get $chosen $name] spare distance pins output
  set spare_inputs {}
  foreach {pin signal} $inputs {
    lappend spare_inputs [dict get $pins $pin] $signal
  }
  set note [format "%4.1f um" $distance]
  if {[dict exists $target_slack $name]} {
    append note [format ", drives a flop input with %.0f ps of setup slack" [dict get $target_slack $name]]
  }
  puts $map [format "%-60s ;# %s" [list gate $name $spare $spare_inputs $output] $note]
}
puts $map ""
puts $map "# Flops whose next state changes"
foreach entry $drives {
  puts $map [list drive {*}$entry]
}
close $map
puts "pick: [llength $gates] gates on spares"
