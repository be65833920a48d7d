# Metal-only ECO on a routed database: named spare cells take the change, and only the nets whose
# pins change are routed again

source flow/platform.tcl
read_db $env(START_DB)
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Every cell as it stands, so that none can be added, moved or resized unseen
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The map's words
# A signal is a net: one already on an instance's pin, the one that an input port's buffer drives,
# or the new output of a spare that the map names.
set signals [dict create]
set gates {}
set drives {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  return $iterm
}

proc existing {name inst_name pin} {
  global signals
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is on no net" }
  dict set signals $name $net
}

# An input port reaches the logic through the one buffer that buffer_ports put on it.
proc port {name port_name} {
  global signals
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} { error "eco: no port $port_name" }
  set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} { error "eco: port $port_name meets [llength $loads] pins, not one buffer" }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { dict set signals $name [$iterm getNet] }
  }
}

proc gate {name spare inputs output} {
  global gates
  if {![string match spare_* $spare]} { error "eco: $spare is not a spare cell" }
  lappend gates [list $name $spare $inputs $output]
}

proc drive {inst_name pin name} {
  global drives
  lappend drives [list $inst_name $pin $name]
}

source $env(ECO_MAP)

# Incremental global route over the edits
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# A spare that takes part is kept from repair no more, nor are the tie nets it leaves.
foreach entry $gates {
  lassign $entry name spare inputs output
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie_*_lo [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
}

# Outputs first, since a gate's input may be another gate's output
foreach entry $gates {
  lassign $entry name spare inputs output
  set iterm [find_iterm $spare $output]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco1_$name]
    $iterm connect $net
  }
  if {[dict exists $signals $name]} { error "eco: signal $name is named twice" }
  dict set signals $name $net
  touch $net
}

# Inputs leave their tie cells for the signals that the map gives them. Inputs the map leaves out
# stay tied low, which makes an AO22 an AND2 and an AOI22 or OAI22 a NAND2.
foreach entry $gates {
  lassign $entry name spare inputs output
  foreach {pin signal} $inputs {
    set iterm [find_iterm $spare $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
    touch [dict get $signals $signal]
  }
}

foreach entry $drives {
  lassign $entry inst_name pin signal
  set iterm [find_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signals $signal]
  touch [dict get $signals $signal]
}

# Nets whose pins changed lose their wires, and only they are routed again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/6_eco1_drc.rpt -verbose 1

# No cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "added $name"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $cells_before $name]} {
    lappend changed "changed $name: [dict get $cells_before $name] -> $now"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "cell count [dict size $cells_before] -> [llength [$block getInsts]]"
}

# Report: spares used, and every net that was routed again with its length
set report [open $reports/6_eco1.rpt w]
puts $report "spare cells used [llength $gates]"
foreach entry $gates {
  lassign $entry name spare inputs output
  set inst [find_inst $spare]
  lassign [$inst getLocation] x y
  puts $report [format "  %-24s %-24s %-22s (%.2f, %.2f) um" $name $spare [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $report "nets routed again [dict size $touched]"
set longest 0.0
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  set longest [expr {max($longest, $length)}]
  puts $report [format "  %-40s %8.1f um  %d pins" $name $length [llength [$net getITerms]]]
}
puts $report [format "longest rerouted net %.1f um" $longest]
puts $report "cells added, removed, moved or resized [llength $changed]"
foreach line $changed {
  puts $report "  $line"
}
close $report

set drc_file [open $reports/6_eco1_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {[llength $changed] > 0 || $violations > 0} {
  write_db $results/6_eco1_failed.odb
  puts "ERROR: [llength $changed] cells changed and $violations routing violations, see $reports/6_eco1.rpt"
  exit 1
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/6_final.v
