# -----------------------------------------------------------------------------
# stalled.tcl : tree plan whose repeaters never move
# -----------------------------------------------------------------------------

source flow/common/control_tree.tcl

# A span limit of zero gives every repeater a step of zero.
set control_tree_levels {sg13g2_buf_2 0}

source tests/checks/bad/tree/tree_loads.tcl
