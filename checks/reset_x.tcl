# Four-state reset simulation: every control output is known once reset ends
# Usage: tclsh checks/reset_x.tcl with LEVEL, SOURCES, WORK, REPORT and SIMULATE (the simulator's
# command for WORK/files.f) set; NETLISTS and MACRO_MODELS add a gate-level netlist with its cell models

set level $env(LEVEL)
set work $env(WORK)
set report_path $env(REPORT)
set sources $env(SOURCES)
set netlists {}
if {[info exists env(NETLISTS)]} {
  set netlists $env(NETLISTS)
}
set time_limit 1800
if {[info exists env(TIME_LIMIT)]} {
  set time_limit $env(TIME_LIMIT)
}

file mkdir $work [file dirname $report_path]
set report [open $report_path w]
puts $report "Four-state reset simulation of $level"
puts $report "sources: [concat $netlists $sources]"

proc finish {verdict detail} {
  puts $::report "$verdict: $detail"
  close $::report
  puts "RESET $verdict $::level: $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [concat $netlists $sources] {
  if {![file readable $path]} {
    finish FAIL "cannot read $path"
  }
}

# File list, with the cell models ahead of a netlist
set list [open $work/files.f w]
if {[llength $netlists]} {
  if {[catch {exec tclsh [file dirname [info script]]/cell_models.tcl $work $env(MACRO_MODELS) {*}$netlists} result]} {
    finish FAIL "cell models: $result"
  }
  puts $report $result
  set handle [open $work/cells.f]
  puts -nonewline $list [read $handle]
  close $handle
}
foreach path [concat $netlists $sources] {
  puts $list [file normalize $path]
}
close $list

# Simulation
set started [clock seconds]
set status [catch {exec timeout $time_limit {*}$env(SIMULATE) > $work/simulation.log 2>@1} result]
set seconds [expr {[clock seconds] - $started}]
set handle [open $work/simulation.log]
set log [read $handle]
close $handle
if {$status} {
  puts $report [string range $log end-2000 end]
  finish FAIL "the simulation ended with an error after $seconds s ($result), see $work/simulation.log"
}

# Signals
set failed 0
set signals 0
foreach {line name verdict detail} [regexp -all -inline -line {^SIGNAL (\S+) (PASS|FAIL) (.*)$} $log] {
  incr signals
  puts $report [format "%-28s %s %s" $name $verdict $detail]
  puts [format "%s %-40s %s" $verdict "reset/$level/$name" $detail]
  if {$verdict ne "PASS"} {
    incr failed
  }
}
if {![regexp -line {^RESET SIGNALS (\d+) FAILED (\d+)$} $log -> reported reported_failures]
    || $reported != $signals || $reported_failures != $failed || $signals == 0} {
  finish FAIL "the simulation did not report every signal"
}
puts $report "simulated in $seconds s"
if {$failed} {
  finish FAIL "$failed of $signals control signals unknown after reset"
}
finish PASS "$signals control signals known after reset"
