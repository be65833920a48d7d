# Static IR drop end to end: the top's drop plus the worst partition's, rail by rail
# Usage: tclsh checks/ir_budget.tcl with RUNS (the folder of sign-off runs) and REPORT set
# Each level's figures come from its newest sign-off report that ran the IR check.

package require json

set runs_dir $env(RUNS)
set report_path $env(REPORT)
set top cabrera_exu
set partitions {exu_slice exu_shuffle}
set share($top) 1.5
foreach partition $partitions {
  set share($partition) 1.0
}
set total_limit 2.5

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Static IR drop end to end, from the sign-off reports in $runs_dir"
set failures 0

proc check {name ok detail} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%s %-28s %s" $verdict $name $detail]
  puts $::report [format "%s %-28s %s" $verdict $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Newest report of each level with an IR check in it
array set source {}
array set stamp {}
array set checks {}
foreach path [glob -nocomplain $runs_dir/*/report.json] {
  set handle [open $path]
  if {[catch {json::json2dict [read $handle]} content]} {
    close $handle
    check "ir/read" 0 "$path is not JSON: $content"
    continue
  }
  close $handle
  if {![dict exists $content name] || ![dict exists $content checks ir]} {
    continue
  }
  set name [dict get $content name]
  set modified [file mtime $path]
  if {![info exists stamp($name)] || $modified > $stamp($name)} {
    set stamp($name) $modified
    set source($name) $path
    set checks($name) [dict get $content checks ir]
  }
}

# Drop per rail at each level, from the check's items drop/NET
array set drop {}
set rails {}
foreach level [concat $top $partitions] {
  if {![info exists source($level)]} {
    check "ir/$level" 0 "no sign-off report of $level with an IR check in $runs_dir"
    continue
  }
  set ir $checks($level)
  set found 0
  foreach item [dict get $ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
      continue
    }
    set text [dict get $item text]
    if {[dict get $item status] eq "error" || ![regexp {^([-+0-9.eE]+) %} $text -> value]} {
      check "ir/$level/$rail" 0 "no figure in $source($level): $text"
      continue
    }
    incr found
    set drop($level,$rail) $value
    lappend rails $rail
    check "ir/$level/$rail" [expr {$value <= $share($level)}] \
      [format "%.3f%% against its share of %.1f%% (%s)" $value $share($level) $source($level)]
  }
  if {$found == 0} {
    set first [lindex [dict get $ir items] 0]
    set why [expr {[dict exists $first text] ? [dict get $first text] : ""}]
    check "ir/$level" 0 "the IR check of $source($level) gives no drop per rail ([dict get $ir status]: $why)"
  }
}

# End to end: the top's drop and the worst partition's add up on each rail
foreach rail [lsort -unique $rails] {
  set parts {}
  set worst_partition ""
  set complete 1
  foreach level [concat $top $partitions] {
    if {![info exists drop($level,$rail)]} {
      set complete 0
      lappend parts "$level missing"
    }
  }
  if {!$complete} {
    check "ir/end_to_end/$rail" 0 "no figure for [join $parts {, }]"
    continue
  }
  set worst_partition [lindex $partitions 0]
  foreach partition $partitions {
    if {$drop($partition,$rail) > $drop($worst_partition,$rail)} {
      set worst_partition $partition
    }
  }
  set total [expr {$drop($top,$rail) + $drop($worst_partition,$rail)}]
  check "ir/end_to_end/$rail" [expr {$total <= $total_limit}] \
    [format "%s %.3f%% + %s %.3f%% = %.3f%% (limit %.1f%%)" $top $drop($top,$rail) $worst_partition \
      $drop($worst_partition,$rail) $total $total_limit]
}
if {[llength $rails] == 0} {
  check "ir/end_to_end" 0 "no rail was measured"
}

close $report
if {$failures} {
  puts "IR FAIL: $failures failed"
  exit 1
}
puts "IR PASS"
