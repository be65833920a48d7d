# Flat timing of a hierarchy: each level's netlist and parasitics under the top, in one mode, with
# the top against its partitions' timing views at every partition port
# Usage: the router with checks/flat_timing.tcl, and MODE, SDC, TOP, TOP_NETLIST, TOP_SPEF,
# PARTITIONS (instance, netlist and parasitics, three words per partition), VIEWS (corner and
# Liberty view, two words per view, slow and fast for every partition) and REPORT set

set mode $env(MODE)
set top $env(TOP)
set report_path $env(REPORT)
set partitions $env(PARTITIONS)
set instances [lmap {instance netlist spef} $partitions {set instance}]
set views [expr {[info exists env(VIEWS)] ? $env(VIEWS) : ""}]

# This script also times the top against the views, in a session of its own with VIEW_SLACKS naming
# the file that it writes, since the views and the partitions' netlists share their cell names.
set view_pass [info exists env(VIEW_SLACKS)]
set view_slacks [file rootname $report_path]_views.tsv
set view_log [file rootname $report_path]_views.log

# A view may read at most this much more slack at a port than flat timing does (ps).
set optimism_limit 3.0

file mkdir [file dirname $report_path]
if {!$view_pass} {
  set report [open $report_path w]
  puts $report "Flat timing of $top in mode $mode"
}
set failures 0

proc check {name ok detail} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%s %-36s %s" $verdict $name $detail]
  puts $::report [format "%s %-36s %s" $verdict $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

# Inputs
set netlists [list $env(TOP_NETLIST)]
set files [list $env(SDC) $env(TOP_NETLIST) $env(TOP_SPEF)]
foreach {instance netlist spef} $partitions {
  lappend files $netlist $spef
  if {$netlist ni $netlists} {
    lappend netlists $netlist
  }
}
foreach {corner view} $views {
  lappend files $view
}
set missing {}
foreach path $files {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {$view_pass} {
  if {[llength $missing]} {
    error "missing [join $missing {, }]"
  }
} else {
  if {[llength $partitions] % 3 != 0 || [llength $views] % 2 != 0 || [llength $missing]} {
    check flat_timing/$mode/inputs 0 "missing [join $missing {, }]"
    finish
  }
  if {[llength $partitions] && ![llength $views]} {
    check flat_timing/$mode/inputs 0 "no timing views of the partitions"
    finish
  }
  puts $report "netlists: [join $netlists {, }]"
  puts $report "views: [join [lmap {corner view} $views {set view}] {, }]"
}

# Top against the views, before the flat netlists are read
if {!$view_pass && [llength $partitions]} {
  file delete $view_slacks
  set ::env(VIEW_SLACKS) $view_slacks
  set view_status [catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit [info script] >& $view_log}]
  unset ::env(VIEW_SLACKS)
}

# Liberty at SS and FF, every threshold flavour
# The register-file macro has a typical view only, so that view serves both corners.
define_corners slow fast
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach {corner code} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_*.lib]] 0]
  }
  foreach lib $env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Netlists and parasitics
# ASAP7 has one set of wire values, so one extraction serves both corners.
if {$view_pass} {
  foreach {corner view} $views {
    read_liberty -corner $corner $view
  }
  read_verilog $env(TOP_NETLIST)
  if {![link_design $top]} {
    error "a cell of the top's netlist has no Liberty view"
  }
  read_spef $env(TOP_SPEF)
} else {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {![link_design -hier -no_black_boxes $top]} {
    check flat_timing/$mode/link 0 "a cell of the netlists has no Liberty view"
    finish
  }
  read_spef $env(TOP_SPEF)
  foreach {instance netlist spef} $partitions {
    read_spef -path $instance $spef
  }
}

# Constraints of the top
# The port budgets count from the mean clock arrival of the top's own registers, as in sign-off,
# where the partitions are macros and no sinks of the tree. The registers inside the partitions are
# therefore hidden from the mean while the constraints are read. Counted in, they moved the
# reference of the final revision's release-1 layout 14.8 ps later, and every port budget with it.
proc inside_partition {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}
rename ::all_registers ::hierarchy_registers
proc ::all_registers {args} {
  lmap pin [::hierarchy_registers {*}$args] {
    if {[inside_partition [get_full_name $pin]] ne ""} continue
    set pin
  }
}
set ::clock_tree_built 1
set sdc_status [catch {read_sdc $env(SDC)} sdc_error]

# References of the port budgets
set references {}
if {!$sdc_status} {
  foreach clock [all_clocks] {
    if {[catch {at_mean_arrival [get_name $clock]} words]} continue
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      dict set references [get_name $clock] [get_full_name [lindex $words $at+1]]
    }
  }
}
rename ::all_registers {}
rename ::hierarchy_registers ::all_registers
if {$sdc_status} {
  if {$view_pass} {
    error $sdc_error
  }
  check flat_timing/$mode/constraints 0 $sdc_error
  finish
}

# The top's constraints derate every cell by 5%, and the register-file macro, whose view is typical
# only, takes the 10% that the lane slice's own constraints give it.
set_propagated_clock [all_clocks]
set macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

# Slacks of a partition port in ps, setup at SS and hold at FF, or "-" where nothing is timed
# Each is the worst over the port's loads inside the partition for an input, and outside it for an
# output, so that both sessions read the same paths.
proc port_slacks {instance port} {
  set pin [get_pins -quiet $instance/$port]
  if {![llength $pin]} {
    return {- -}
  }
  set inward [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_load] || !([$load is_leaf] || [$load is_top_level_port])} continue
      if {([inside_partition [get_full_name $load]] eq $instance) == $inward} {
        lappend loads $load
      }
    }
    $connected finish
  }
  set setup {}
  set hold {}
  foreach load $loads {
    with_output_to_variable text {report_slack -scene slow -digits 3 $load}
    foreach {match early late} [regexp -all -inline {[rf] (\S+):(\S+)} $text] {
      if {[string is double -strict $late]} {
        lappend setup $late
      }
    }
    with_output_to_variable text {report_slack -scene fast -digits 3 $load}
    foreach {match early late} [regexp -all -inline {[rf] (\S+):(\S+)} $text] {
      if {[string is double -strict $early]} {
        lappend hold $early
      }
    }
  }
  list [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : "-"}] \
    [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "-"}]
}

# Views session: the references and every signal port of every partition, then stop
if {$view_pass} {
  set out [open $env(VIEW_SLACKS).part w]
  dict for {clock pin} $references {
    puts $out [join [list reference $clock $pin] \t]
  }
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[sta::is_clock $pin]} continue
      set port [$pin port_name]
      puts $out [join [concat [list port $instance $port [get_property $pin direction]] [port_slacks $instance $port]] \t]
    }
  }
  close $out
  file rename -force $env(VIEW_SLACKS).part $env(VIEW_SLACKS)
  exit 0
}

# Annotation
# A driver without parasitics counts only where its net has a load, since the unused outputs of
# adders and tie cells have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $report $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  check flat_timing/$mode/parasitics 0 "no parasitic annotation report"
} else {
  set names [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {set name}]
  set loaded {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $name
    }
  }
  check flat_timing/$mode/parasitics [expr {[llength $names] >= $listed && [llength $loaded] == 0 && $partial == 0}] \
    [string trim "[llength $loaded] loaded drivers without parasitics, $partial in part,\
    [expr {[llength $names] - [llength $loaded]}] unloaded [lrange $loaded 0 4]"]
}

# Slack, setup and hold at both corners
foreach {check corner} {max slow min fast max fast min slow} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [worst_slack -$check -corner $corner]
  set total [total_negative_slack -$check -corner $corner]
  check flat_timing/$mode/$kind/$corner [expr {$worst >= 0}] \
    [format "worst %.1f ps, total %.1f ps" $worst $total]
  puts $report "Worst $kind path at $corner"
  with_output_to_variable path {report_checks -path_delay $check -corner $corner -format full_clock_expanded -digits 1}
  puts $report $path
}

# Ten worst setup paths at SS, each with the level it starts and ends in
proc level_of {pin} {
  if {[regexp {^(u_slice\d|u_shuffle)/} $pin -> instance]} {
    return $instance
  }
  return top
}
puts $report "Ten worst setup paths at slow (slack ps, whether the path crosses a partition port)"
set worst_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
  lappend worst_paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst_paths] 0 9] {
  lassign $path slack start end
  set crossing [expr {[level_of $start] eq [level_of $end] ? "inside" : "crosses"}]
  puts $report [format "%8.1f  %-8s %s -> %s" $slack $crossing $start $end]
}
if {![llength $partitions]} {
  finish
}

# Views against flat timing at every partition port
# A port's view figure is the top's slack there with the partitions read as their views, and its
# flat figure the slack of the same paths through the partitions' netlists. A view that reads more
# slack than flat timing is optimistic, and one that times no path where flat timing does is
# counted as infinitely so.
set view_references {}
set view_ports {}
if {!$view_status && [file readable $view_slacks]} {
  set file [open $view_slacks]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      reference {
        dict set view_references [lindex $fields 1] [lindex $fields 2]
      }
      port {
        lappend view_ports [lrange $fields 1 end]
      }
    }
  }
  close $file
}
set timed [lsort -unique [lmap port $view_ports {lindex $port 0}]]
check flat_timing/$mode/views/timed [expr {!$view_status && [llength $timed] == [llength $instances]}] \
  [string trim "[llength $view_ports] ports of [llength $timed] of [llength $instances] partitions\
  [expr {$view_status ? "(views session failed, see $view_log)" : ""}]"]
if {![llength $view_ports]} {
  finish
}

check flat_timing/$mode/views/reference [expr {[dict size $references] && $view_references eq $references}] \
  [join [lmap {clock pin} $references {format "%s at %s" $clock $pin}] ", "]
if {$view_references ne $references} {
  puts $report "References of the views session: $view_references"
}

proc difference {view flat} {
  if {$view eq "-"} {
    return Inf
  }
  if {$flat eq "-"} {
    return -Inf
  }
  expr {$view - $flat}
}

puts $report "Partition ports, view against flat timing (slack ps; a positive difference is optimism of the view)"
puts $report [format "%-44s %-6s %-5s %9s %9s %10s" port dir check view flat difference]
foreach instance $instances {
  foreach kind {setup hold} {
    set column [expr {$kind eq "setup" ? 0 : 1}]
    set compared 0
    set optimistic 0
    set worst {}
    foreach row $view_ports {
      lassign $row port_instance port direction
      if {$port_instance ne $instance} continue
      set view [lindex $row [expr {3 + $column}]]
      set flat [lindex [port_slacks $instance $port] $column]
      if {$view eq "-" && $flat eq "-"} continue
      incr compared
      set difference [difference $view $flat]
      puts $report [format "%-44s %-6s %-5s %9s %9s %+10.1f" $instance/$port $direction $kind $view $flat $difference]
      if {$difference > $optimism_limit} {
        incr optimistic
      }
      if {![llength $worst] || $difference > [lindex $worst 1]} {
        set worst [list $port $difference $view $flat]
      }
    }
    if {!$compared} {
      check flat_timing/$mode/views/$instance/$kind 0 "no port timed"
      continue
    }
    lassign $worst port difference view flat
    set amount [expr {$difference == Inf ? "with no path in the view" : [format "by %+.1f ps" $difference]}]
    check flat_timing/$mode/views/$instance/$kind [expr {$optimistic == 0}] \
      "$compared ports, $optimistic over $optimism_limit ps, most optimistic $port $amount (view $view, flat $flat)"
  }
}
finish
