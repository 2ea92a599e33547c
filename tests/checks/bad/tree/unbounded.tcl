# -----------------------------------------------------------------------------
# unbounded.tcl : tree plan that needs too many repeaters
# -----------------------------------------------------------------------------

source flow/common/control_tree.tcl

# A span limit of 1 um moves each repeater 0.5 um, hundreds of rounds for
# loads about 650 um away.
set control_tree_levels {sg13g2_buf_2 1}

source tests/checks/bad/tree/tree_loads.tcl
