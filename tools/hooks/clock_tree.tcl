# ----------------------------------------------------------------------
# clock_tree.tcl
# Skew bound and buffer-only trees for the tree builder
# ----------------------------------------------------------------------

# The tree builder spends skew on data paths unless -max_skew bounds it,
# and picks inverters unless told not to
lappend tree_options -max_skew $clock_max_skew -no_inverters
