# Fill, final database and netlist

source flow/platform.tcl
read_db $results/5_3_eco.odb
set block [ord::get_db_block]

if {[file exists flow/finish_$level.tcl]} {
  source flow/finish_$level.tcl
}

# Fill every row
filler_placement $fill_cells
check_placement
global_connect

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/6_final.v
