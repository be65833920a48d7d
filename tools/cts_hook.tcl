# Clock tree options that only this router takes

# The tree builder spends skew on timing unless a bound is given.
set clock_tree_options [list -max_skew $clock_max_skew]
