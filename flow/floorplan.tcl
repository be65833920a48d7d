# Floorplan: outline, macros, taps, power grid, pins and scan flops

source flow/platform.tcl
read_verilog $results/1_synth.v
link_design $level
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Area after the scan swap
# Each flop is counted at the size of its scan twin, so the utilization holds for the netlist that is placed.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Die and core are frozen figures of the settings, so a new netlist keeps the outline, the pins and
# the macros. The top's own script checks that its partitions and the keep-out still fit.
set tap_master [$db findMaster $tap_cell]
set tap_width [um [$tap_master getWidth]]
set row_height 0.27
set site_width 0.054
set grid_x 0.432
set grid_y 2.16

set die $die_outline
set core $core_outline
set margin [lindex $core 0]
set die_width [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set width [expr {[lindex $core 2] - [lindex $core 0]}]
set height [expr {[lindex $core 3] - [lindex $core 1]}]
if {[file exists flow/outline_$level.tcl]} {
  source flow/outline_$level.tcl
}
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

# Macros
if {[file exists flow/macros_$level.tcl]} {
  source flow/macros_$level.tcl
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

if {[file exists flow/power_grid_$level.tcl]} {
  source flow/power_grid_$level.tcl
} else {
  source flow/power_grid.tcl
}
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/port_registers.tcl

# Legality of macros
set core_box [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}

# Utilization of the floorplan
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $tap_width * $row_height}]
  }
}
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set report [open $reports/2_floorplan.rpt w]
puts $report [format "core_width_um %.3f" [um [$core_box dx]]]
puts $report [format "core_height_um %.3f" [um [$core_box dy]]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
