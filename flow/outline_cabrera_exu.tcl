# Top outline from the partitions, the corridor and the sensor keep-out

set slice_master [$db findMaster exu_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Width: four slices in a row with channels between them and a narrow edge at both sides
set width [expr {$slice_count * $slice_width + ($slice_count - 1) * $channel + 2 * $edge_channel}]
set die_width [expr {$width + 2 * $margin}]

# Height: the keep-out's bottom stands a corridor above the slices' top.
lassign $keepout_size keepout_width keepout_height
lassign $keepout_centre keepout_x keepout_y
set slice_top [expr {$margin + $south_strip + $slice_height}]
set die_height [expr {($slice_top + $corridor + $keepout_height / 2.0) / $keepout_y}]

# The least aspect may raise the height, and the most one must hold.
lassign $aspect_range least_aspect most_aspect
set die_height [expr {max($die_height, $least_aspect * $die_width)}]
if {$die_height > $most_aspect * $die_width} {
  error [format "top: height %.1f um is over %.1f times the width %.1f um" $die_height $most_aspect $die_width]
}

# The core height is rounded up here, so the floorplan's rounding to the grid never eats the corridor.
set height [expr {ceil(($die_height - 2 * $margin) / $grid_y) * $grid_y}]
puts [format "top: die %.2f x %.2f um from %d slices of %.3f x %.3f um" \
  $die_width [expr {$height + 2 * $margin}] $slice_count $slice_width $slice_height]
