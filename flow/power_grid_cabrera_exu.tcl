# Top power grid: M1/M2 rails and M5/M6 straps for the top's own cells, an M8/M9 mesh over the die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell grid and the mesh
# The four slices draw about 300 mW through the top's grid. M8 and M9 straps at their widest every
# 6.48 um spread it from the bumps, against 1.6 um straps every 21.6 um in the first grid, which
# dropped 8.6%.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's via arrays break the cut spacing rules at their default pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# They reach the mesh only by M7 via stacks onto their own M6 supply straps, so M7 straps stand every
# 2.7 um over them. Elsewhere M7 keeps the pitch of the standard-cell grid and its tracks for signals,
# which the south strip needs.
define_pdn_grid -name partitions -macro -cells {exu_slice exu_shuffle} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
