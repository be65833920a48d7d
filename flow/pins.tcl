# Pins by edge

set_routing_layers -signal $signal_layers -clock $clock_layers

lassign $die die_left die_bottom die_right die_top
set assigned {}
foreach group $pin_groups {
  lassign $group edge from to patterns
  if {$edge in {top bottom}} {
    set length [expr {$die_right - $die_left}]
  } else {
    set length [expr {$die_top - $die_bottom}]
  }
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $assigned} continue
    lappend names $name
    lappend assigned $name
  }
  set start [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $assigned} {
    error "port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
