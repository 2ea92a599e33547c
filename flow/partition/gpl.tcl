# -----------------------------------------------------------------------------
# gpl.tcl : rx_partition global placement and scan stitching
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/common/checks.tcl
source flow/common/control_tree.tcl
source flow/common/net_trees.tcl

read_db $build/4_pdn.odb

# The port budgets are tightened by the boundary margin for this stage's
# repairs. Later stages read the constraints as they stand.
set port_margin $boundary_margin
read_constraints $sdc_func

set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# =============================================================================
# Placement
# =============================================================================

# The reset and the scan enable are held until their trees are planned, since
# the timing-driven placer and repair would string their buffers into chains.
foreach {label net} [control_nets] {
    hold_control_net $net
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

# =============================================================================
# Scan chains
# =============================================================================

# The flops are ordered along a serpentine path that starts at the southwest
# corner and runs across the die in horizontal stripes, and the path is cut
# into equal chains. Chain i starts at scan_in[i] and ends at scan_out[i].
set stripe_height 40.0
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set stripe [expr {int($y / ($stripe_height * $dbu))}]
        set key    [expr {$stripe % 2 ? -$x : $x}]
        lappend flops [list $stripe $key $inst]
    }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flops [lmap entry $flops {lindex $entry 2}]

set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] \
                               [expr {($chain + 1) * $chain_length - 1}]]

    # A chain never ends on a synchronizer's first stage, whose output may be
    # metastable when shift starts.
    if {[string match *meta_q* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set input_net  [$scan_input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_input connect $input_net
    }
    set previous $input_net
    foreach flop $members {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # The output port was tied low in the netlist until now.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$scan_output getNet]
    $scan_output disconnect
    if {$tied_net ne "NULL"} {
        foreach iterm [$tied_net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tied_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
            odb::dbNet_destroy $tied_net
        }
    }
    $scan_output connect $previous
    puts [format "SCAN chain %d: %d flops, %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# =============================================================================
# Placement after stitching
# =============================================================================

global_placement -timing_driven -routability_driven -density $place_density -incremental

# =============================================================================
# Control trees
# =============================================================================

# The leaves are sg13g2_buf_4 here. A buf_2 leaf drove the scan enables of
# the resampler's clock gates, spread over its 150 um, at 0.85 ns against the
# 0.8 ns slew limit.
lset control_tree_levels 0 sg13g2_buf_4
foreach {label net} [control_nets] {
    plan_control_tree $label $net
}

estimate_parasitics -placement
repair_design

# Inner paths keep the same margin for the clock tree to come.
repair_timing -setup -setup_margin $boundary_margin

require_constrained

file mkdir $build/reports/gpl
report_net_trees $build/reports/gpl/net_trees.txt [control_nets]

write_db $build/5_gpl.odb
