# Detailed route

source flow/platform.tcl
read_db $results/5_1_global.odb
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/5_route_drc.rpt -verbose 1

# The kit has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $reports/5_route_antenna.rpt

# A layout that the router could not close stops here, kept under another name for a look.
set drc_file [open $reports/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  write_db $results/5_route_failed.odb
  puts "ERROR: $violations routing violations left, see $reports/5_route_drc.rpt"
  exit 1
}

write_db $results/5_route.odb
write_def $results/5_route.def
