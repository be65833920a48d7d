# Kit views, read by every layout stage

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}

# Liberty at SS, or at each corner that CORNERS names (slow, typical, fast)
# The register-file macro has a typical view only, so that view serves every corner.
set corners slow
if {[info exists env(CORNERS)] && [string trim $env(CORNERS)] ne ""} {
  set corners $env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach corner $corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt $env(LAYOUT_VT) {
    # The kit's first release of each group is the one its flow reads.
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_*.lib.gz]] 0]
    }
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_*.lib]] 0]
  }
  foreach lib [concat $libs $env(MACRO_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

set level $env(DESIGN)
set results $env(RESULTS)
set reports $env(REPORTS)
file mkdir $reports
source $env(LEVEL_SETTINGS)
