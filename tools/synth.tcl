# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------
#
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEF, SYNTH_PARAMS,
# SYNTH_OUT, SYNTH_THREADS), all given by tools/tools.mk.

set top      $env(SYNTH_TOP)
set netlist  $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# The standard cells come first, since the first Liberty sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_LEF)

# Plain latches and the holding cell are never wanted. Scan flops are left to
# the flow's replacement step, so that every register maps to a plain flop.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# =============================================================================
# Registers
# =============================================================================

# Keep every register of the source by name, and never store a complement,
# so that the sign-off's register pairing and the equivalence check follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Design
# =============================================================================

set parameters {}
foreach assignment $env(SYNTH_PARAMS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)

# =============================================================================
# Build
# =============================================================================

synthesize -effort medium

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5 -format end

write_netlist -flat $netlist
