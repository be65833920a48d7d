# Own cells of each unit: the level's synthesis as tools/synth.tcl runs it, with the hierarchy kept
# for counting. The netlist is not written, so nothing downstream reads this run.

set top $env(DESIGN)
set reports $env(REPORTS)
file mkdir $reports
set_thread_count $env(THREADS)

# Libraries at SS, cell flavours first and the macro last
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt $env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro $env(MACROS) {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}
foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE)

set box_options {}
foreach box $env(BLACKBOXES) {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$env(RTL_FILES)

# Every module keeps its boundary, so each unit's cells are counted where it stands.
set_keep_hierarchy -all

set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $env(SDC)
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -seed $env(SEED)
report_cell_usage > $reports/unit_cells.rpt
