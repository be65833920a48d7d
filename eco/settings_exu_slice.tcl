# Lane slice layout settings of the final revision, from the clock tree on

source flow/settings/exu_slice.tcl

# Clock tree
# The final netlist has 5,471 clock sinks, 9% more than the base. At 20 a leaf they took 317 leaf
# buffers and a ninth level (298 to 314 ps at SS, against 273 to 281 in the base), and every ps of
# insertion costs the port budgets on-chip variation at both ends. At 28 a leaf the tree keeps
# eight levels (206 leaves, 251 to 263 ps), and the largest slew at a register stays at 45 ps.
set clock_cluster_size 28
