# Top outline from the partitions and the sensor keep-out

set slice_master [$db findMaster exu_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Four slices in a row, with channels between them and at both sides
set width [expr {$slice_count * $slice_width + ($slice_count + 1) * $channel}]

# The keep-out's bottom stands a corridor above the slices' top, which sets the least height.
lassign $keepout_size keepout_width keepout_height
lassign $keepout_centre keepout_x keepout_y
set slice_top [expr {$margin + $south_strip + $slice_height}]
set die_height [expr {($slice_top + $corridor + $keepout_height / 2.0) / $keepout_y}]
set die_width [expr {$width + 2 * $margin}]
lassign $aspect_range least_aspect most_aspect
set die_height [expr {max($die_height, $least_aspect * $die_width)}]
if {$die_height > $most_aspect * $die_width} {
  error [format "top: height %.1f um is over %.1f times the width %.1f um" $die_height $most_aspect $die_width]
}
set height [expr {$die_height - 2 * $margin}]
