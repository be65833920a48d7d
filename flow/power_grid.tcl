# Power grid: M1/M2 rails, M5/M6 straps, macros joined from M4 to M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell grid
# The supply pins are the M6 straps. M5 runs over the macros, where it meets their M4 supply bars.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
set has_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set has_macros 1
  }
}
if {$has_macros} {
  define_pdn_grid -name macros -macro -default -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
