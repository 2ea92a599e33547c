# -----------------------------------------------------------------------------
# grade.tcl : long-life grade applied to the kit
# -----------------------------------------------------------------------------

# Corner role
# Sign-off reads each corner in a session of its own and names its role. The
# flow sets grade_role itself and times placement at the slow corner.
if {![info exists grade_role]} {
    if {[info exists ::SIGNOFF_ROLE]} {
        set grade_role $::SIGNOFF_ROLE
    } elseif {[info exists ::env(SIGNOFF_ROLE)]} {
        set grade_role $::env(SIGNOFF_ROLE)
    } else {
        set grade_role slow
    }
}

# Derates
# Aging (1.06) multiplies the 5% OCV at the slow corner only, because the
# slow corner alone sets the end-of-life setup margin.
set grade_aging          1.06
set grade_ocv            0.05
set grade_cell_early     [expr {1.0 - $grade_ocv}]
set grade_net_early      [expr {1.0 - $grade_ocv}]
set grade_net_late       [expr {1.0 + $grade_ocv}]
if {$grade_role eq "slow"} {
    set grade_cell_late  [expr {$grade_aging * (1.0 + $grade_ocv)}]
} else {
    set grade_cell_late  [expr {1.0 + $grade_ocv}]
}

# Transition limits (ns)
set grade_max_transition_data   0.8
set grade_max_transition_clock  0.4

# Clock trunk rule
# Double width and double spacing on the trunk layers. The rule needs a loaded
# technology, so the tree stage runs create_ndr {*}$grade_trunk_ndr after
# reading its database.
set grade_trunk_rule     trunk_2w2s
set grade_trunk_ndr      [list -name $grade_trunk_rule \
                              -width   {Metal5 *2 TopMetal1 *2} \
                              -spacing {Metal5 *2 TopMetal1 *2}]
