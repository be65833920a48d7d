# Routed database after the timing ECO, as DEF for extraction

source flow/platform.tcl
read_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
