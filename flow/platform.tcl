# Kit views at SS, read by every layout stage

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}

set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt $env(LAYOUT_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}

set level $env(DESIGN)
set results $env(RESULTS)
set reports $env(REPORTS)
file mkdir $reports
source $env(LEVEL_SETTINGS)
