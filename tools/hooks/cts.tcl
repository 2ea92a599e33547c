# -----------------------------------------------------------------------------
# cts.tcl : laypnr's own options of the tree builder
# -----------------------------------------------------------------------------

# laypnr's builder spends skew on the data paths unless -max_skew bounds it.
set tool_tree_options [list -max_skew $tree_max_skew]
