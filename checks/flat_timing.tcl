# Flat timing of a hierarchy: each level's netlist and parasitics under the top, in one mode
# Usage: the router with checks/flat_timing.tcl, and MODE, SDC, TOP, TOP_NETLIST, TOP_SPEF,
# PARTITIONS (instance, netlist and parasitics, three words per partition) and REPORT set

set mode $env(MODE)
set top $env(TOP)
set report_path $env(REPORT)
set partitions $env(PARTITIONS)

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Flat timing of $top in mode $mode"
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
set missing {}
foreach path $files {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $partitions] % 3 != 0 || [llength $missing]} {
  check flat_timing/$mode/inputs 0 "missing [join $missing {, }]"
  finish
}
puts $report "netlists: [join $netlists {, }]"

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

# Constraints of the top
# The port budgets count from the mean clock arrival of the built tree. The top's constraints
# derate every cell by 5%, and the register-file macro, whose view is typical only, takes the
# 10% that the lane slice's own constraints give it.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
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
finish
