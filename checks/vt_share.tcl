# Share of SLVT cells in a level's netlist, with counts by threshold flavour
# Usage: tclsh checks/vt_share.tcl with LEVEL, NETLIST and REPORT set

set level $env(LEVEL)
set netlist $env(NETLIST)
set report_path $env(REPORT)
set limit 35.0

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Threshold flavours of $level in $netlist"

proc finish {verdict detail} {
  puts $::report "$verdict: $detail"
  close $::report
  puts [format "%s %-28s %s" $verdict "vt_share/$::level" $detail]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file readable $netlist]} {
  finish FAIL "cannot read $netlist"
}

# Instances by flavour
# Taps, fillers and decaps hold no logic and are counted apart, so they cannot dilute the share.
array set count {R 0 L 0 SL 0 SRAM 0 physical 0 other 0}
set handle [open $netlist]
set modules 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
    continue
  }
  if {![regexp {^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> master] || $master in {module input output wire assign}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
close $handle
if {$modules != 1} {
  finish FAIL "$netlist holds $modules modules, one expected"
}

set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
  finish FAIL "no standard cells in $netlist"
}
puts $report [format "%-10s %8s %7s" flavour cells share]
foreach flavour {SL L R SRAM} {
  puts $report [format "%-10s %8d %6.2f%%" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts $report [format "%-10s %8d" "all" $cells]
puts $report "not counted: $count(physical) taps, fillers and decaps, $count(other) macros and partitions"

set share [expr {100.0 * $count(SL) / $cells}]
set detail [format "SLVT %.2f%% of %d cells (limit %.0f%%), LVT %d, RVT %d, SLVT %d" $share $cells $limit \
  $count(L) $count(R) $count(SL)]
if {$share > $limit} {
  finish FAIL $detail
}
finish PASS $detail
