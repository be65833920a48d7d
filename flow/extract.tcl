# Parasitics of a routed layout, extracted from its DEF

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# Cut resistance
# The technology LEF gives the cuts none, so they take the platform's values.
set rc_settings [open $env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_settings] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(SPEF)
