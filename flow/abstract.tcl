# Abstract of a hardened level: one Liberty view for the corner of this session, and the LEF

source flow/platform.tcl
set corner [lindex $corners 0]
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The view's constraints lack set_driving_cell, which the timing model would count into every arc.
set ::clock_tree_built 1
read_sdc $env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib

# Supply pins stay on the M6 straps, and signal pins as placed.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
