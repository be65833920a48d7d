# Final revision ECO on a routed level: threshold swaps on the paths short of setup

source flow/platform.tcl
read_db $results/5_3_eco.odb
read_spef $results/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set report [open $reports/5_4_eco_final.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Aims
# Hold repair pads the input port paths with RVT buffers, which slow down about 2.5 times from FF
# to SS. Swapped to LVT, such a buffer gives back 10 to 16 ps of setup at SS for 1 to 4 ps of hold
# at FF, and it keeps its footprint and pins, so no wire changes. Swaps stop once setup reaches its
# aim and never take hold under its floor, which is the base's hold on the same paths at sign-off.
# In flat timing these paths start at the top's pins or registers and cross its wires, so the few
# ps by which flat timing is worse on hold inside a block do not apply to them.
set setup_aim 15.0
set hold_floor 7.0

proc setup_slack {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack
}

proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack
}

# RVT buffers in the chain of single buffers right before the register
proc padding {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
    lappend cells [get_cells -of_objects $pin]
  }
  set chain {}
  foreach cell [lreverse $cells] {
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
      -filter "direction == input"]
    if {[llength $loads] != 1} break
    lappend chain $cell
  }
  set buffers {}
  foreach cell $chain {
    if {[regexp {^(.*_)R$} [get_property $cell ref_name] -> stem]} {
      lappend buffers [list [get_full_name $cell] [get_property $cell ref_name] ${stem}L]
    }
  }
  return $buffers
}

# Input port registers short of the aim, one swap at a time, the one that gives most setup first
set swaps 0
foreach port [all_inputs] {
  set path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_aim} continue
  set endpoint [get_property $path endpoint]
  while {[setup_slack $endpoint] < $setup_aim} {
    set best {}
    foreach buffer [padding $endpoint] {
      lassign $buffer name master twin
      replace_cell [get_cells $name] $twin
      set setup [setup_slack $endpoint]
      set hold [hold_slack $endpoint]
      replace_cell [get_cells $name] $master
      if {$hold >= $hold_floor && ($best eq "" || $setup > [lindex $best 1])} {
        set best [list $name $setup $hold $twin]
      }
    }
    if {$best eq ""} break
    lassign $best name setup hold twin
    replace_cell [get_cells $name] $twin
    incr swaps
    puts $report [format "%s: %s to %s, setup %.1f ps, hold %.1f ps" \
      [get_full_name $endpoint] $name $twin $setup $hold]
  }
}

# Paths still short of the aim, worst first
# Any RVT cell on the worst path of such an endpoint may go to LVT, which only speeds up every path
# through it, as long as no hold check of the design falls under the floor, or further under it
# where it already was, and no endpoint falls under the guard. The guard keeps room for flat timing
# on paths inside the block.
set hold_guard 11.0

proc hold_endpoints {limit} {
  lsort [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $limit] { get_full_name [get_property $path endpoint] }]
}

proc rvt_cells {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(.*_)R$} [get_property $cell ref_name] -> stem]} {
      lappend cells [list [get_full_name $cell] [get_property $cell ref_name] ${stem}L]
    }
  }
  return $cells
}

set stuck {}
while 1 {
  set endpoint ""
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_aim] {
    set pin [get_property $path endpoint]
    if {[get_full_name $pin] ni $stuck} {
      set endpoint $pin
      break
    }
  }
  if {$endpoint eq ""} break
  set before [setup_slack $endpoint]
  set hold_limit [expr {min([worst_slack -min -corner fast], $hold_floor)}]
  set guarded [hold_endpoints $hold_guard]
  set best {}
  foreach candidate [rvt_cells $endpoint] {
    lassign $candidate name master twin
    replace_cell [get_cells $name] $twin
    set setup [setup_slack $endpoint]
    set hold [worst_slack -min -corner fast]
    set below [hold_endpoints $hold_guard]
    replace_cell [get_cells $name] $master
    set new_below 0
    foreach name_below $below {
      if {$name_below ni $guarded} { incr new_below }
    }
    if {$hold >= $hold_limit - 0.05 && !$new_below && $setup > $before + 0.5 &&
        ($best eq "" || $setup > [lindex $best 1])} {
      set best [list $name $setup $hold $twin]
    }
  }
  if {$best eq ""} {
    lappend stuck [get_full_name $endpoint]
    continue
  }
  lassign $best name setup hold twin
  replace_cell [get_cells $name] $twin
  incr swaps
  puts $report [format "%s: %s to %s, setup %.1f ps, worst hold %.1f ps" \
    [get_full_name $endpoint] $name $twin $setup $hold]
}

# Slew
# Routed wires can leave a pin over its Liberty slew limit at SS, which the stages before do not
# repair. The net's driver goes from RVT to LVT, whose stronger output keeps the footprint and the
# wires, as long as hold holds as above. The violators are read from the timer's report.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set slew_file $reports/5_4_eco_final_slew.rpt
set unmended {}
foreach pin [slew_violators $slew_file] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
  set hold_limit [expr {min([worst_slack -min -corner fast], $hold_floor)}]
  if {$cell eq "" || ![regexp {^(.*_)R$} [get_property $cell ref_name] -> stem]} {
    lappend unmended $pin
    continue
  }
  set master [get_property $cell ref_name]
  replace_cell $cell ${stem}L
  if {[worst_slack -min -corner fast] < $hold_limit - 0.05} {
    replace_cell $cell $master
    lappend unmended $pin
    continue
  }
  incr swaps
  puts $report [format "%s: slew, %s to %s, worst hold %.1f ps" $pin [get_full_name $cell] ${stem}L \
    [worst_slack -min -corner fast]]
}
set left [slew_violators $slew_file]
puts $report "slew violators left: [llength $left] [lrange $left 0 3]"

puts $report "swaps: $swaps"
puts $report [format "after: setup %.1f ps, hold %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report

write_db $results/5_3_eco.odb
