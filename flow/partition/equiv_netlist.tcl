# -----------------------------------------------------------------------------
# equiv_netlist.tcl : placed netlist without scan outputs
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl

read_db $build/6_dpl.odb

# The RTL ties the scan outputs low, and the chains drive them only in the
# layout, so the equivalence check compares the design without them.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}

file mkdir $build/equiv
write_verilog $build/equiv/placed.v
