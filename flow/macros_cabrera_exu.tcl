# Partitions, sensor keep-out and the south port shares

lassign $core core_left core_bottom core_right core_top
lassign $die die_left die_bottom die_right die_top
set slice_master [$db findMaster exu_slice]
set shuffle_master [$db findMaster exu_shuffle]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set shuffle_width [um [$shuffle_master getWidth]]

# Slices in a row along the south edge
# Slices 2 and 3 are mirrored, so that every slice's exchange pins lean towards the shuffle unit.
# A mirrored pin on a slice's M5 track lands on the top's M5 track only if the slice's x equals
# twice the track offset less the slice's width, modulo the track pitch, so the mirrored slices
# move east by that remainder.
lassign [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0] track_offset - track_pitch
set track_offset [um $track_offset]
set track_pitch [um $track_pitch]
set mirror_shift [expr {2 * $track_offset - $slice_width}]
set mirror_shift [expr {$mirror_shift - floor($mirror_shift / $track_pitch) * $track_pitch}]
set mirror_shift [expr {round($mirror_shift * $dbu) / double($dbu)}]
set slice_bottom [expr {$core_bottom + $south_strip}]
set slice_places {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set x [expr {$core_left + $edge_channel + $slice * ($slice_width + $channel)}]
  set x [expr {round($x / $grid_x) * $grid_x}]
  set orientation [expr {$slice < $slice_count / 2 ? "R0" : "MY"}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $mirror_shift}]
  }
  place_macro -macro_name u_slice$slice -location [list $x $slice_bottom] -orientation $orientation -exact
  [$block findInst u_slice$slice] setPlacementStatus FIRM
  lappend slice_places [list $x [expr {$x + $slice_width}]]
}

# Shuffle unit above slices 1 and 2, centred on the channel between them
# Its bottom is rounded down to a pair of rows, so the channel below it stays within the limit.
set slice_top [expr {$slice_bottom + $slice_height}]
lassign [lindex $slice_places 1] left_1 right_1
lassign [lindex $slice_places 2] left_2 right_2
set centre [expr {($right_1 + $left_2) / 2.0}]
set x [expr {round(($centre - $shuffle_width / 2.0) / $grid_x) * $grid_x}]
set row_pair [expr {2 * $row_height}]
set y [expr {$core_bottom + floor(($slice_top + $channel - $core_bottom) / $row_pair) * $row_pair}]
place_macro -macro_name u_shuffle -location [list $x $y] -orientation R0 -exact
[$block findInst u_shuffle] setPlacementStatus FIRM

# Sensor keep-out: no cells and no wires or rails on M1 to M6
lassign $keepout_size keepout_width keepout_height
lassign $keepout_centre keepout_x keepout_y
set centre_x [expr {$keepout_x * ($die_right - $die_left)}]
set centre_y [expr {$keepout_y * ($die_top - $die_bottom)}]
set keepout [list [expr {$centre_x - $keepout_width / 2.0}] [expr {$centre_y - $keepout_height / 2.0}] \
  [expr {$centre_x + $keepout_width / 2.0}] [expr {$centre_y + $keepout_height / 2.0}]]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows stop at the keep-out, so no tap, end cap or rail lands in it.
# A row whose edge meets the keep-out is cut too, because its rail on that edge reaches inside and
# the grid drops it there.
set rail_reach [expr {round(0.009 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_reach <= $y1 || [$box yMin] - $rail_reach >= $y2} continue
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set west_sites [expr {($x1 - [$box xMin]) / $step}]
  set east_x [expr {[$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orientation HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orientation HORIZONTAL $east_sites $step
}

set gap [expr {[lindex $keepout 1] - $slice_top}]
if {$gap < $corridor} {
  error [format "top: keep-out stands %.1f um above the slices, under the %.1f um corridor" $gap $corridor]
}
puts [format "keep-out at (%.2f %.2f) to (%.2f %.2f), %.1f um above the slices" {*}$keepout $gap]

# West pins along the control band, above the slices
set die_height [expr {$die_top - $die_bottom}]
# They stop a margin short of the north-west corner, where a pin would read as on the north edge.
lappend pin_groups [list left [expr {$slice_top / $die_height}] [expr {1.0 - $margin / $die_height}] $west_ports]

# Each slice's share of the south data and mask ports lies below that slice.
# A mirrored slice keeps its share in bit order from west to east all the same.
set die_width [expr {$die_right - $die_left}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  lassign [lindex $slice_places $slice] left right
  set names {}
  for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
    lappend names "ld_ret_data\[$bit\]" "lsu_op_data\[$bit\]"
  }
  for {set bit [expr {4 * $slice}]} {$bit < 4 * ($slice + 1)} {incr bit} {
    lappend names "ld_ret_mask\[$bit\]" "lsu_op_mask\[$bit\]"
  }
  lappend pin_groups [list bottom [expr {$left / $die_width}] [expr {$right / $die_width}] $names]
}
# Operand queue shares
# Each slice's share of the queue (132 bits of eight beats) stands in the strip below that slice,
# so its beats never cross the die. The head's bits go to the port band later, as port registers.
set share_bits 132
set queue_slots 7
set queue_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_operand_queue\.slot_share\[(\d+)\]} $name -> bit]} {
    dict lappend queue_cells [expr {$bit / ($queue_slots * $share_bits)}] $inst
  } elseif {[regexp {^u_operand_queue\.head_share\[(\d+)\]} $name -> bit]} {
    dict lappend queue_cells [expr {$bit / $share_bits}] $inst
  }
}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  lassign [lindex $slice_places $slice] left right
  set region [odb::dbRegion_create $block operand_share_$slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($slice_bottom * $dbu)}]
  foreach inst [dict get $queue_cells $slice] {
    $region addInst $inst
  }
  puts "operand queue: [llength [dict get $queue_cells $slice]] flops of share $slice below its slice"
}

# The handshake and the fields that every slice shares sit in the channel between slices 1 and 2,
# so the far slices are no further from them than the near ones.
set south_control {ld_ret_valid ld_ret_ready ld_ret_pass ld_ret_reg* ld_ret_warp*
  lsu_op_valid lsu_op_ready lsu_op_pass lsu_op_reg* lsu_op_warp* lsu_op_kind*}
lappend pin_groups [list bottom [expr {$right_1 / $die_width}] [expr {$left_2 / $die_width}] $south_control]
