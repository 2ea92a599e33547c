# -----------------------------------------------------------------------------
# net_trees.tcl : buffer counts and depth of control nets
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

# Kind of a buffer by the name that the repair gave it. Synthesis names its
# cells _N_, and a planned tree names its own.
proc buffer_kind {inst} {
    set name [$inst getName]
    if {[regexp {^_[0-9]+_$} $name]} {
        return synthesis
    }
    if {[regexp {^clk(buf)?_} $name]} {
        return clock
    }
    if {[regexp {^(.*_tree)_[0-9]+_[0-9]+$} $name -> tree]} {
        return $tree
    }
    if {[regexp {^(.*?)_?[0-9]+$} $name -> prefix] && $prefix ne ""} {
        return [regsub {^[^.]*\.} $prefix {}]
    }
    return $name
}

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Buffers and inverters below a net, their depth and the other loads
proc net_tree {net} {
    set buffers {}
    set sinks 0
    set depth 0
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current level]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                set depth [expr {max($depth, $level + 1)}]
                set output [[lindex [lmap term [$inst getITerms] {
                    if {![$term isOutputSignal]} continue
                    set term
                }] 0] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$level + 1}]
                }
            } else {
                incr sinks
            }
        }
        incr sinks [llength [$current getBTerms]]
    }
    return [list $buffers $sinks $depth]
}

proc worst_slack_through {pin delay corner} {
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set paths [find_timing_paths -through $pin -path_delay $delay {*}$scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Writes the repair buffers of the whole layout by kind, and for each named
# net its sinks, buffers, deepest chain and the worst slack through its
# driver at each corner (recovery and removal for a reset). Stages that time
# one corner give it as the slow one. Each entry of nets is a label and a net; a net that a query could
# not find stops the stage.
proc report_net_trees {file nets} {
    set block [ord::get_db_block]
    set out [open $file w]

    # Whole layout
    set count {}
    set area {}
    foreach inst [$block getInsts] {
        if {[is_buffer $inst]} {
            set kind [buffer_kind $inst]
            dict incr count $kind
            if {![dict exists $area $kind]} {
                dict set area $kind 0.0
            }
            dict set area $kind [expr {[dict get $area $kind] + [cell_area $inst]}]
        }
    }
    puts $out [format "%-22s %7s %10s" "Buffer kind" Cells "Area um2"]
    foreach kind [lsort [dict keys $count]] {
        puts $out [format "%-22s %7d %10.0f" $kind [dict get $count $kind] [dict get $area $kind]]
    }
    puts $out [format "%-22s %7d %10.0f" total [tcl::mathop::+ 0 {*}[dict values $count]] \
        [tcl::mathop::+ 0 {*}[dict values $area]]]
    puts $out ""

    # Control nets
    set corners [expr {[info exists ::kit_corners] ? {slow fast} : {{}}}]
    puts $out [format "%-12s %6s %7s %5s %9s %9s %9s %9s %9s  %s" Net Sinks Buffers Depth "Area um2" \
        "Slow max" "Slow min" "Fast max" "Fast min" Kinds]
    foreach {label net} $nets {
        if {$net eq "" || $net eq "NULL"} {
            close $out
            error "control net $label not found"
        }
        lassign [net_tree $net] buffers sinks depth
        set kinds {}
        set tree_area 0.0
        foreach inst $buffers {
            dict incr kinds "[buffer_kind $inst]/[[$inst getMaster] getName]"
            set tree_area [expr {$tree_area + [cell_area $inst]}]
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        } else {
            set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
        }
        set slacks {}
        foreach corner $corners {
            lappend slacks [worst_slack_through $pin max $corner] [worst_slack_through $pin min $corner]
        }
        if {[llength $slacks] == 2} {
            lappend slacks - -
        }
        puts $out [format "%-12s %6d %7d %5d %9.0f %9s %9s %9s %9s  %s" $label $sinks [llength $buffers] $depth \
            $tree_area {*}$slacks [join [lmap {kind number} $kinds {string cat $kind " " $number}] ", "]]
    }
    close $out
    puts [read [set in [open $file]]]
    close $in
}
