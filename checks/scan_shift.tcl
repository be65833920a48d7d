# Scan shift simulation of a level's netlist, every chain from its scan_in to its scan_out
# Usage: tclsh checks/scan_shift.tcl with LEVEL, TOP, NETLISTS, MACRO_MODELS, WORK, REPORT and
# SIMULATE (the simulator's command for WORK/files.f and the top scan_shift_tb) set

set level $env(LEVEL)
set top $env(TOP)
set netlists $env(NETLISTS)
set work $env(WORK)
set report_path $env(REPORT)
set clock_ports {clk axi_clk}
if {[info exists env(CLOCK_PORTS)]} {
  set clock_ports $env(CLOCK_PORTS)
}
set limit 1024
if {[info exists env(CHAIN_LIMIT)]} {
  set limit $env(CHAIN_LIMIT)
}
set time_limit 3600
if {[info exists env(TIME_LIMIT)]} {
  set time_limit $env(TIME_LIMIT)
}

file mkdir $work [file dirname $report_path]
set report [open $report_path w]
puts $report "Scan shift simulation of $level"
puts $report "netlists: $netlists"

proc finish {verdict detail} {
  puts $::report "$verdict: $detail"
  close $::report
  puts "SCAN $verdict $::level: $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path $netlists {
  if {![file readable $path]} {
    finish FAIL "cannot read $path"
  }
}

# Cell models
if {[catch {exec tclsh [file dirname [info script]]/cell_models.tcl $work $env(MACRO_MODELS) {*}$netlists} result]} {
  finish FAIL "cell models: $result"
}
puts $report $result

# Modules of the netlists: ports, scan flops and instances of each other
array set ports {}
array set scan_flops {}
array set children {}
foreach path $netlists {
  set handle [open $path]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      set ports($module) {}
      set scan_flops($module) 0
      set children($module) {}
    } elseif {$module eq ""} {
      continue
    } elseif {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction range msb lsb port]} {
      set width [expr {$range eq "" ? 0 : $msb - $lsb + 1}]
      lappend ports($module) $port [list $direction $width]
    } elseif {[regexp {^\s+SDF\w+\s} $line]} {
      incr scan_flops($module)
    } elseif {[regexp {^\s+(\w+)\s+\\?\S+\s*\(} $line -> master] && ![string match *_ASAP7_* $master]} {
      lappend children($module) $master
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    }
  }
  close $handle
}
if {![info exists ports($top)]} {
  finish FAIL "no module $top in the netlists"
}

proc count_scan_flops {module} {
  set count $::scan_flops($module)
  foreach child $::children($module) {
    if {[info exists ::scan_flops($child)]} {
      incr count [count_scan_flops $child]
    }
  }
  return $count
}
set expected_flops [count_scan_flops $top]

# Test harness around the level
set top_ports $ports($top)
foreach port {scan_en scan_in scan_out} {
  if {![dict exists $top_ports $port]} {
    finish FAIL "$top has no port $port"
  }
}
set chains [lindex [dict get $top_ports scan_in] 1]
if {$chains != [lindex [dict get $top_ports scan_out] 1] || $chains == 0} {
  finish FAIL "scan_in and scan_out of $top differ in width"
}

set connections {}
dict for {port entry} $top_ports {
  lassign $entry direction width
  if {$port in $clock_ports} {
    lappend connections ".$port\(clock\)"
  } elseif {$port eq "scan_en"} {
    lappend connections ".scan_en\(1'b1\)"
  } elseif {$port in {scan_in scan_out}} {
    lappend connections ".$port\($port\)"
  } elseif {$direction eq "input"} {
    # Every other input is unknown, so a chain that depends on one fails.
    lappend connections ".$port\({[expr {max($width, 1)}]{1'bx}}\)"
  } else {
    lappend connections ".$port\(\)"
  }
}

set harness [open $work/scan_dut.sv w]
puts $harness "`timescale 1ns/1ps"
puts $harness "package scan_shift_setup;"
puts $harness "  parameter int CHAINS = $chains;"
puts $harness "  parameter int LIMIT = $limit;"
puts $harness "endpackage"
puts $harness "module scan_dut (input clock, input \[$chains-1:0\] scan_in, output \[$chains-1:0\] scan_out);"
puts $harness "  $top dut ([join $connections {, }]);"
puts $harness "endmodule"
close $harness

set list [open $work/files.f w]
set handle [open $work/cells.f]
puts -nonewline $list [read $handle]
close $handle
foreach path $netlists {
  puts $list [file normalize $path]
}
puts $list [file normalize $work/scan_dut.sv]
puts $list [file normalize [file dirname [info script]]/scan_shift_tb.sv]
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

# Chains
set failed 0
set total 0
set lengths {}
puts $report [format "%-8s %8s  %s" chain length result]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![regexp -line "^CHAIN $chain length (\\S+) (PASS|FAIL)(.*)\$" $log -> length verdict reason]} {
    set length -
    set verdict FAIL
    set reason " no result in the simulation log"
  }
  puts $report [format "%-8s %8s  %s%s" scan_in\[$chain\] $length $verdict $reason]
  puts [format "%s %-32s length %s%s" $verdict "scan/$level/chain$chain" $length $reason]
  if {$verdict ne "PASS"} {
    incr failed
  } else {
    incr total $length
    lappend lengths $length
  }
}
if {![regexp -line "^SCAN CHAINS $chains FAILED (\\d+)" $log -> simulated_failures] || $simulated_failures != $failed} {
  finish FAIL "the simulation did not report every chain"
}

# Every scan flop lies on exactly one chain only if the lengths of the passing chains add up.
if {$failed == 0 && $total != $expected_flops} {
  incr failed
  puts $report "chains hold $total flops, the netlists $expected_flops scan flops"
  puts "FAIL scan/$level/coverage               chains hold $total flops, the netlists $expected_flops"
} elseif {$failed == 0} {
  puts "PASS scan/$level/coverage               $total flops on $chains chains"
}
puts $report "scan flops in the netlists: $expected_flops, on passing chains: $total, simulated in $seconds s"

if {$failed} {
  finish FAIL "$failed of $chains chains failed"
}
finish PASS "$chains chains, $total flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
