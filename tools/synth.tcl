# Synthesis of one level: gatesyn tools/synth.tcl, settings from the environment (tools/tools.mk)

set top $env(DESIGN)
set out $env(RESULTS)
set reports $env(REPORTS)
file mkdir $out $reports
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

# Cells that layout cannot use
# Every flop must have a scan twin with the same clock edge, so the flops with Q, the falling-edge
# flops and the set/reset flop are barred.
set_dont_use $env(DONT_USE)

# Sources
set box_options {}
foreach box $env(BLACKBOXES) {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$env(RTL_FILES)

# Registers stay one to one with the source
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC)

# Clock gates of the wrapper stay, open ones included
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -seed $env(SEED) -stages $out/1_synth_stages
write_netlist $out/1_synth.v

report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_design_area > $reports/1_synth_area.rpt
report_checks -path_delay max -group_path_count 20 > $reports/1_synth_paths.rpt
