# Register-file macros in two columns along the long edges

# Macros by bank and half
# The numbers in a macro's hierarchical name give its bank and its half of the row, bank first.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_name} continue
  set key [lmap number [regexp -all -inline {\d+} [$inst getName]] { format %04d $number }]
  lappend macros [list [join $key .] $inst]
}
set macros [lmap entry [lsort -index 0 $macros] { lindex $entry 1 }]
if {[llength $macros] != 2 * $macro_rows} {
  error "expected [expr {2 * $macro_rows}] $macro_name instances, found [llength $macros]"
}

set macro_master [$db findMaster $macro_name]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
lassign $core core_left core_bottom core_right core_top

# Placement
# Bank 0 is nearest the spine on the north edge. Macro 0 of each bank stands in the west column,
# mirrored so that its pin edge faces the centre, and macro 1 in the east column.
set macro_places {}
foreach inst $macros {
  set index [lsearch -exact $macros $inst]
  set bank [expr {$index / 2}]
  set half [expr {$index % 2}]
  set y [expr {$core_top - $macro_edge_margin - ($bank + 1) * $macro_height - $bank * $macro_gap}]
  set y [expr {floor($y / $grid_y) * $grid_y}]
  if {$half == 0} {
    set x $core_left
    set orientation MY
    set pin_edge [expr {$x + $macro_width}]
  } else {
    set x [expr {$core_left + floor(($core_right - $core_left - $macro_width) / $site_width) * $site_width}]
    set orientation R0
    set pin_edge $x
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend macro_places [list $inst $half $pin_edge $y]
  puts [format "macro %-40s bank %d half %d at (%.3f, %.3f) %s" [$inst getName] $bank $half $x $y $orientation]
}

# Hold-buffer room in front of the pins
set input_count 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr input_count
  }
}
set buffer_master [$db findMaster $hold_buffer]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set band_width [expr {$hold_buffers_per_input * $input_count * $buffer_area / \
  ($macro_height * (1.0 - $hold_band_density / 100.0))}]
set band_width [expr {ceil($band_width / $site_width) * $site_width}]
puts [format "hold-buffer band %.2f um for %d inputs per macro" $band_width $input_count]
foreach place $macro_places {
  lassign $place inst half pin_edge y
  if {$half == 0} {
    set x1 [expr {$pin_edge + $macro_halo}]
    set x2 [expr {$x1 + $band_width}]
  } else {
    set x2 [expr {$pin_edge - $macro_halo}]
    set x1 [expr {$x2 - $band_width}]
  }
  create_blockage -region [list $x1 $y $x2 [expr {$y + $macro_height}]] -max_density $hold_band_density
}
