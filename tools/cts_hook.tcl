# Clock tree options that only this router takes

# The tree builder spends skew on timing unless a bound is given.
set clock_tree_options [list -max_skew $clock_max_skew]

# Repair buffers nets over hardened blocks against noise from their neighbours, which no limit asks
# for. A level whose settings turn noise repair off keeps it off from the tree on, since the
# database holds the setting.
if {[info exists noise_repair] && !$noise_repair} {
  set_signoff_parts -noise_cures 0
}
