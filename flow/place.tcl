# Global placement, scan stitching and placement repair

source flow/platform.tcl
read_db $results/2_floorplan.odb
read_sdc $env(SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $env(DONT_USE)
set block [ord::get_db_block]

# First placement, for the chain order
global_placement -density $place_density -random_seed $env(SEED) -skip_io

# Spare cells, in a revision that has them, go in before the chains so that their flops join them.
if {[info exists env(SPARE_CELLS)] && $env(SPARE_CELLS) ne ""} {
  source $env(SPARE_CELLS)
}
source flow/scan_stitch.tcl

# Timing-driven placement with the chains in
global_placement -timing_driven -density $place_density -random_seed $env(SEED) -skip_io

# The low-density bands before the macro pins only steer global placement, and go before
# legalization, which would count the end caps under them as misplaced.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# A buffer on every switching port, so that no port meets logic directly and the abstract's pin
# loads and drives are those of one cell
buffer_ports -inputs -outputs

# Electrical repair, which also builds the scan-enable tree
estimate_parasitics -placement
repair_design

report_worst_slack -max -digits 1 > $reports/3_place_before_repair.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/3_place_before_repair.rpt
report_checks -path_delay max -digits 1 >> $reports/3_place_before_repair.rpt

# Setup repair on the placed netlist, before legalization
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement

# Every supply pin on its net, and both grids joined to their pins
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Abstract of the placed partition, for the floorplan of the level above
write_abstract_lef -bloat_occupied_layers $results/3_place.lef
