# Scan flops in place of the plain flops

# The scan twin has the pins of the plain flop plus SE and SI, so each flop is made anew under
# its own name and joined to the same nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
  if {[llength [lmap pattern $scan_keep { if {[string match $pattern $name]} { set pattern } else continue }]]} continue

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
