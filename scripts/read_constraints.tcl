# ----------------------------------------------------------------------------
# read_constraints.tcl : constraints as the timer holds them
# ----------------------------------------------------------------------------

# Sign-off's corner variables, as Tcl globals and in the environment
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $env($name)
}

# =============================================================================
# Design
# =============================================================================

foreach library $env(CHECK_LIBS) {
    read_liberty $library
}
foreach netlist $env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $env(CHECK_TOP)

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
foreach sdc $env(CHECK_SDC) {
    read_sdc $sdc
}

set out $env(CHECK_OUT)
write_sdc -digits 4 $out/held.sdc

set ports [open $out/ports.txt w]
foreach port [all_inputs] {
    puts $ports "input [get_full_name $port]"
}
foreach port [all_outputs] {
    puts $ports "output [get_full_name $port]"
}
close $ports
puts "READ BACK $env(SIGNOFF_MODE) $env(SIGNOFF_CORNER)"
