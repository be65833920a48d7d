# Port registers in bands along their pin edges

# Flops and the inverters or buffers between them and a port
proc port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  if {$net eq "NULL"} { return {} }
  set direction [$bterm getIoType]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFFH)} $master]} {
        lappend cells $inst
        continue
      }
      if {![regexp {^(INV|BUF)} $master]} continue
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {$direction eq "INPUT" && [$pin isOutputSignal]} { lappend next [$pin getNet] }
        if {$direction eq "OUTPUT" && [$pin isInputSignal]} { lappend next [$pin getNet] }
      }
    }
    if {![llength $next]} break
    set net [lindex $next 0]
  }
  return $cells
}

proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  return right
}

# Bands
lassign $core core_left core_bottom core_right core_top
set bands [dict create \
  top [list $core_left [expr {$core_top - $port_band}] $core_right $core_top] \
  bottom [list $core_left $core_bottom $core_right [expr {$core_bottom + $port_band}]] \
  left [list $core_left $core_bottom [expr {$core_left + $port_band}] $core_top] \
  right [list [expr {$core_right - $port_band}] $core_bottom $core_right $core_top]]

# A port that reaches more than a few flops is a control fanned out inside (the reset), not a
# registered port, and stays out of the band.
set members [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "clk"} continue
  set cells [port_cells $bterm]
  set flops [llength [lsearch -all -regexp [lmap cell $cells { [$cell getMaster] getName }] {^(SDFH|DFFH)}]]
  if {$flops == 0 || $flops > 4} continue
  dict lappend members [pin_edge $bterm] {*}$cells
}

dict for {edge cells} $members {
  set region [odb::dbRegion_create $block port_registers_$edge]
  $region setRegionType INCLUSIVE
  lassign [dict get $bands $edge] x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set count 0
  foreach cell [lsort -unique $cells] {
    $region addInst $cell
    incr count
  }
  puts "port registers: $count cells in the $edge band"
}
