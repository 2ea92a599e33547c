# -----------------------------------------------------------------------------
# cts.tcl : rx_partition clock trunk and tree
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl
source flow/partition/timing_reports.tcl
source flow/common/spares.tcl

read_db $build/6_dpl.odb
read_constraints $sdc_func

set_routing_layers -signal $signal_layers
create_ndr {*}$grade_trunk_ndr

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Trunk
# =============================================================================

# The root stands beside the lane at the clock pin and drives one trunk net
# north through the lane. A tap at the height of each band's middle drives
# that band's tree, whose branches run west over the macros on Metal5.
lassign [trunk_lane] lane_west lane_east
set trunk_x [expr {round((($lane_west + $lane_east) / 2.0 - $trunk_cell_offset) / 0.48) * 0.48}]

proc place_in_lane {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set row [expr {round($y / 3.78)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($row * 3.78 * $dbu)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
}

set spare_gates [detach_spare_gates]
set clock_net [[$block findBTerm clk] getNet]
set sinks     [$clock_net getITerms]

set root  [odb::dbInst_create $block [$db findMaster $trunk_cell] clk_root]
set trunk [odb::dbNet_create $block clk_trunk]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $trunk
# The lane has no rows, so the root stands in the bottom row just east of
# it, mirrored so that its input faces the clock pin, and is held there
# before legalizing. Left to the legalizer behind a port register, it once
# landed 11 um further east, and the pin's net ran 15.5 um on Metal3, over
# the 10 um of access that the trunk rule allows.
$root setLocation [expr {round(ceil($lane_east / 0.48) * 0.48 * $dbu)}] 0
$root setOrient MY
$root setPlacementStatus FIRM

set taps {}
foreach {band north south} $trunk_taps {
    set top    [[[find_macro $north] getBBox] yMin]
    set bottom [expr {$south eq "" ? 0 : [[[find_macro $south] getBBox] yMax]}]
    set y      [expr {($top + $bottom) / 2.0 / $dbu}]
    set tap    [odb::dbInst_create $block [$db findMaster $trunk_cell] clk_tap_$band]
    set net    [odb::dbNet_create $block clk_band_$band]
    [$tap findITerm A] connect $trunk
    [$tap findITerm X] connect $net
    place_in_lane $tap $trunk_x $y
    lappend taps $band $y $net
    puts [format "CTS tap %s at y %.1f um" $band $y]
}

# Every sink goes to the tap nearest to it in height.
foreach iterm $sinks {
    set y [expr {[lindex [[$iterm getInst] getLocation] 1] / double($dbu)}]
    set nearest ""
    foreach {band tap_y net} $taps {
        set distance [expr {abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $nearest
}
foreach {band tap_y net} $taps {
    puts [format "CTS band %s: %d sinks" $band [expr {[llength [$net getITerms]] - 1}]]
}

global_connect
detailed_placement

# =============================================================================
# Tree
# =============================================================================

# The tree builder would buffer the trunk again, so its cells and nets are
# kept as placed and the builder starts below the taps.
set_dont_touch [list clk_root {*}[lmap {band y net} $taps {string cat clk_tap_ $band}]]
set_dont_touch [get_nets {clk clk_trunk}]

# The kit's fanout limit of 8 holds on clock nets too, so it sets the cluster size.
source $env(TOOL_HOOKS)/cts.tcl
clock_tree_synthesis -sink_clustering_size $tree_cluster_size \
    -root_buf $trunk_cell \
    -buf_list $tree_cells \
    -apply_ndr none \
    {*}$tool_tree_options

# Only the trunk nets take the double-width rule.
foreach net [list clk clk_trunk] {
    assign_ndr -ndr $grade_trunk_rule -net $net
}

# =============================================================================
# Tap balance
# =============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder leaves bands A and B ending before band C, which holds most of
# the gated registers. A tap whose band ends early by more than the step gets
# one trunk-sized buffer behind it, so that every band ends close to the
# latest one.
proc tap_of {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match clk_tap_* [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

set band_latest {}
foreach pin [clock_sinks] {
    lassign [split [get_full_name $pin] /] inst_name pin_name
    set tap [tap_of [[$block findInst $inst_name] findITerm $pin_name]]
    set time [arrival $pin]
    if {![dict exists $band_latest $tap] || $time > [dict get $band_latest $tap]} {
        dict set band_latest $tap $time
    }
}
set latest [tcl::mathfunc::max {*}[dict values $band_latest]]
foreach {band y net} $taps {
    set lag [expr {$latest - [dict get $band_latest clk_tap_$band]}]
    puts [format "CTS band %s ends %.3f ns before the latest" $band $lag]
    if {$lag > $tap_delay_step} {
        set tap [$block findInst clk_tap_$band]
        lassign [$tap getLocation] x y
        unset_dont_touch [get_cells clk_tap_$band]
        set delay [insert_buffer -net [$net getName] -buffer_cell $trunk_cell \
            -buffer_name clk_delay_$band -net_name clk_band_${band}_delayed \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]]]
        set_dont_touch [list clk_tap_$band $delay]
    }
}
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Memory leaves
# =============================================================================

# A leaf is gated where its way back to the clock pin passes a clock gate.
proc gated {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# Each memory is clocked ahead of its read registers. A working memory's
# clock pin joins the input net of the leaf buffer that clocks read registers
# of its own and stands nearest to the pin. A leaf behind a clock gate is
# passed over, a memory whose read registers are all gated takes the input
# net of its own free-running leaf, and a net at the fanout limit is passed
# over too. A sample buffer, whose read takes most of the period, gets a
# buffer of its own by its clock pin, fed from the nearest net up its leaf's
# branch that arrives its planned offset ahead of the read registers.
proc ancestors {net} {
    set nets {}
    while {[set driver [$net getFirstOutput]] ne "NULL" && [set input [[$driver getInst] findITerm A]] ne "NULL"} {
        set net [$input getNet]
        lappend nets $net
    }
    return $nets
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    return [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
}

foreach {prefix orient band} $macro_stack {
    set macro     [find_macro $prefix]
    set macro_clk [$macro findITerm A_CLK]
    lassign [$macro_clk getAvgXY] found pin_x pin_y
    set registers [read_registers $macro]

    set leaves {}
    set earliest {}
    foreach register $registers {
        set leaf [[$register findITerm CLK] getNet]
        set time [arrival [get_pins "[$register getName]/CLK"]]
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
        if {[gated $leaf] || [dict exists $leaves $leaf]} {
            continue
        }
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        dict set leaves $leaf [expr {hypot($x - $pin_x, $y - $pin_y)}]
    }
    set gated_reads [expr {[dict size $leaves] == 0}]
    dict set leaves [$macro_clk getNet] 1e12
    set offset [expr {[dict exists $memory_clock_offset $prefix] ? [dict get $memory_clock_offset $prefix] : 0.0}]

    set target [$macro_clk getNet]
    foreach {leaf distance} [lsort -real -stride 2 -index 1 $leaves] {
        if {$offset == 0.0} {
            set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
            if {[input_count $parent] < $tree_cluster_size} {
                set target $parent
                break
            }
            continue
        }
        set found 0
        foreach parent [ancestors $leaf] {
            if {$earliest - [net_arrival $parent] - $memory_clock_delay >= $offset &&
                [input_count $parent] < $tree_cluster_size} {
                set target $parent
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {$target eq [$macro_clk getNet] && $offset > 0.0} {
        error "no clock net for $prefix $offset ns ahead of its read registers"
    }

    $macro_clk disconnect
    if {$offset > 0.0} {
        # Where the branch arrives a buffer's delay or more too early, the
        # buffer becomes a chain, so that the memory takes no more offset
        # than it needs from the skew.
        set spare [expr {$earliest - [net_arrival $target] - $memory_clock_delay - $offset}]
        set count [expr {1 + int(floor($spare / $memory_clock_delay))}]
        # Each net is named apart from its buffer, because a SPEF reader takes
        # a node of a net that shares an instance's name for that instance's pin.
        set branch $target
        for {set index 0} {$index < $count} {incr index} {
            set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_cell] clk_mem_${prefix}_$index]
            set output [odb::dbNet_create $block clk_mem_${prefix}_${index}_n]
            [$buffer findITerm A] connect $branch
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y - 3.78 * ($index + 1) * $dbu)}]
            $buffer setPlacementStatus PLACED
            set branch $output
        }
        $macro_clk connect $branch
        puts [format "CTS %s: %d clock buffers of its own" $prefix $count]
    } else {
        $macro_clk connect $target
    }
    puts [format "CTS %s: %d read registers from %.3f ns, clock on %s at %.3f ns%s" $prefix [llength $registers] \
        $earliest [$target getName] [net_arrival $target] [expr {$gated_reads ? " (read registers gated)" : ""}]]
}

# =============================================================================
# Spare clock gates
# =============================================================================

attach_spare_gates $spare_gates $tree_cluster_size

global_connect
detailed_placement
check_placement -verbose
require_supplies

# The trunk and delay cells are fixed, so that later legalizing leaves them
# under the trunk wire that the routing stage draws.
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|tap_|delay_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
file mkdir $build/reports/cts
report_net_trees $build/reports/cts/net_trees.txt [control_nets]

write_db $build/7_cts.odb
