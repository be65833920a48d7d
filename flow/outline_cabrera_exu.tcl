# Top outline against the partitions, the corridor and the sensor keep-out

set slice_master [$db findMaster exu_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Width: four slices in a row with channels between them and a narrow edge at both sides
set row_width [expr {$slice_count * $slice_width + ($slice_count - 1) * $channel + 2 * $edge_channel}]
if {abs($row_width - $width) > $site_width / 2.0} {
  error [format "top: %d slices of %.3f um and their channels take %.3f um, the core is %.3f um wide" \
    $slice_count $slice_width $row_width $width]
}

# Height: the keep-out's bottom stands at least a corridor above the slices' top.
lassign $keepout_size keepout_width keepout_height
lassign $keepout_centre keepout_x keepout_y
set slice_top [expr {$margin + $south_strip + $slice_height}]
set keepout_bottom [expr {$keepout_y * $die_height - $keepout_height / 2.0}]
if {$keepout_bottom - $slice_top < $corridor} {
  error [format "top: the corridor under the keep-out is %.2f um, less than %.1f um" \
    [expr {$keepout_bottom - $slice_top}] $corridor]
}

lassign $aspect_range least_aspect most_aspect
set aspect [expr {$die_height / $die_width}]
if {$aspect < $least_aspect || $aspect > $most_aspect} {
  error [format "top: aspect %.3f is outside %.1f to %.1f" $aspect $least_aspect $most_aspect]
}
puts [format "top: die %.2f x %.2f um, %d slices of %.3f x %.3f um, corridor %.2f um" \
  $die_width $die_height $slice_count $slice_width $slice_height [expr {$keepout_bottom - $slice_top}]]
