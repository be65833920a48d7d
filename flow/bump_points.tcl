#!/usr/bin/env tclsh
# Prints the [power] table of signoff/cabrera_exu.toml: the static IR drop's feed points under the
# top's VDD and VSS bumps.

# Bump array
# Each rail has a 7 x 7 array at 45.36 um (seven M9 strap pitches), and VSS sits half a pitch
# diagonally from VDD, so the two arrays interleave.
set bump_pitch 45.36
set bump_count 7
set first_bump {VDD {7.4 17.2} VSS {30.08 39.88}}

# Points under one pad
# A 16 um pad meets three M9 straps of its net, 6.48 um apart, and three points along each strap
# stand for it.
set strap_pitch 6.48
set point_step 6.0
set points_per_side 3

proc format_number {value} {
  set text [format %.2f $value]
  regsub {0+$} $text {} text
  regsub {\.$} $text {} text
  return $text
}

puts {[power]}
dict for {net origin} $first_bump {
  lassign $origin x0 y0
  puts "sources.$net = \["
  for {set row 0} {$row < $bump_count} {incr row} {
    for {set column 0} {$column < $bump_count} {incr column} {
      set points {}
      for {set strap 0} {$strap < $points_per_side} {incr strap} {
        for {set step 0} {$step < $points_per_side} {incr step} {
          set x [expr {$x0 + $column * $bump_pitch + $strap * $strap_pitch}]
          set y [expr {$y0 + $row * $bump_pitch + $step * $point_step}]
          lappend points "\[\"M9\", [format_number $x], [format_number $y]\]"
        }
      }
      puts "  [join $points {, }],"
    }
  }
  puts "\]"
}
