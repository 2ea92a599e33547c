# -----------------------------------------------------------------------------
# control_tree.tcl : planned buffer trees for reset and scan enable
# -----------------------------------------------------------------------------

# Buffers of each level, from the leaves up, with the largest half-perimeter
# in microns of the loads that one buffer drives. The last entry serves every
# level above it. Each buffer drives 8 loads at most, the kit's fanout limit.
set control_tree_levels {
    sg13g2_buf_2   150
    sg13g2_buf_8   450
    sg13g2_buf_16  1000
}
set control_tree_fanout 8

# 16 rounds: 6 levels of fanout reach 262,144 loads and 7 repeaters cross the top's die.
set control_tree_rounds 16

proc pin_location {iterm} {
    if {[string match *dbBTerm* $iterm]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every net of a tree, from its root down through buffers other than those
# named in keep
proc tree_nets {net {keep {}}} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] \
                    && [$inst getName] ni $keep} {
                set output [output_net $inst]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}

# Holds a net and the buffers below it, so that placement and repair leave it
# alone until its tree is planned, or releases it with a state of 0. Note
# that no pin can be connected to a held net.
proc hold_control_net {net {state 1} {keep {}}} {
    foreach held [tree_nets $net $keep] {
        $held setDoNotTouch $state
        foreach iterm [$held getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] \
                    && [$inst getName] ni $keep} {
                $inst setDoNotTouch $state
            }
        }
    }
}

proc span {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits located items into groups of at most fanout items and at most the
# given half-perimeter, by cuts across the longer side. A cut divides the
# items in proportion to the groups that each side needs, so that a level
# holds close to the fewest buffers that its fanout allows.
proc split_groups {items fanout limit} {
    set count [llength $items]
    if {$count <= 1 || ($count <= $fanout && [span $items] <= $limit)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]

    set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set first  [expr {$groups / 2}]
    set cut    [expr {max(1, min($count - 1, round($count * double($first) / $groups)))}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $fanout $limit] \
                   [split_groups [lrange $sorted $cut end] $fanout $limit]]
}

# Rebuilds the tree of a net as planned levels of buffers. The net's own
# buffers are taken out, except the cells named in keep, which start another
# branch and stay on the net. The buffers of a level stand at the middle of
# their loads, and the root stands at the driver (a port or a cell pin),
# approached by repeaters where the last group lies farther away than its
# level allows. Every net and buffer of the tree is then held against repair.
# The plan stops the stage when a round leaves as many groups as before, or
# a lone group no nearer its driver, and when it runs out of rounds.
proc plan_control_tree {label net {keep {}}} {
    global control_tree_levels control_tree_fanout control_tree_rounds
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]

    # Driver and loads
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver [lindex [$net getBTerms] 0]
    }
    set anchor [pin_location $driver]
    hold_control_net $net 0 $keep

    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] in $keep} {
                continue
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [output_net $inst]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $buffers {
        set output [output_net $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    set removed [llength $buffers]

    set items {}
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        lappend items [list {*}[pin_location $iterm] $iterm]
    }

    # Levels from the leaves up
    set level 0
    set per_level {}
    set created {}
    set nets {}
    set count [llength $items]
    set reach [span [concat $items [list $anchor]]]
    while {1} {
        set entry [expr {min($level, [llength $control_tree_levels] / 2 - 1)}]
        set cell  [lindex $control_tree_levels [expr {2 * $entry}]]
        set limit [expr {[lindex $control_tree_levels [expr {2 * $entry + 1}]] * $dbu}]

        if {$count <= $control_tree_fanout && $reach <= $limit} {
            break
        }
        if {$level >= $control_tree_rounds} {
            error [format "TREE %s: no plan in %d rounds, groups %d, %.1f um from the driver" \
                $label $control_tree_rounds $count [expr {double($reach) / $dbu}]]
        }
        set groups [split_groups $items $control_tree_fanout $limit]
        if {[llength $groups] >= [llength $items] && [llength $items] > 1} {
            set groups [split_groups $items $control_tree_fanout 1e12]
        }

        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]

            # A lone group beyond its limit from the driver moves its buffer
            # half a limit towards the driver.
            if {[llength $groups] == 1} {
                lassign $anchor anchor_x anchor_y
                set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
                if {$distance > $limit / 2} {
                    set step [expr {$limit / 2.0 / $distance}]
                    set x [expr {round($x + ($anchor_x - $x) * $step)}]
                    set y [expr {round($y + ($anchor_y - $y) * $step)}]
                }
            }

            set name   ${label}_tree_${level}_$index
            set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
            set output [odb::dbNet_create $block ${name}_n]
            [$buffer findITerm X] connect $output
            foreach item $group {
                [lindex $item 2] connect $output
            }
            place_tree_buffer $buffer $x $y
            lappend created $buffer
            lappend nets $output
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        set items $next
        lappend per_level [llength $groups]
        incr level

        # Progress of the round
        set last_count $count
        set last_reach $reach
        set count [llength $items]
        set reach [span [concat $items [list $anchor]]]
        if {$count >= $last_count && !($count == 1 && $reach < $last_reach)} {
            error [format "TREE %s: round %d made no progress, groups %d, %.1f um from the driver" \
                $label $level $count [expr {double($reach) / $dbu}]]
        }
    }

    # Root at the driver
    set entry [expr {min($level, [llength $control_tree_levels] / 2 - 1)}]
    set name  ${label}_tree_${level}_0
    set root  [odb::dbInst_create $block [$db findMaster [lindex $control_tree_levels [expr {2 * $entry}]]] $name]
    set output [odb::dbNet_create $block ${name}_n]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $output
    foreach item $items {
        [lindex $item 2] connect $output
    }
    place_tree_buffer $root {*}$anchor
    lappend created $root
    lappend nets $output

    foreach inst $created {
        $inst setDoNotTouch 1
    }
    foreach held [concat [list $net] $nets] {
        $held setDoNotTouch 1
    }
    puts [format "TREE %s: %d loads, %d buffers removed, %d placed on %d levels (%s and the root)" \
        $label [llength $loads] $removed [llength $created] [expr {$level + 1}] [join $per_level ", "]]
}

# Places a buffer at a point of the core, on the row below it. Detailed
# placement later moves it to the nearest free sites.
proc place_tree_buffer {inst x y} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 3780, $y))}]
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / 3780 * 3780}]
    set orient R0
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $row_y} {
            set orient [$row getOrient]
            break
        }
    }
    $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / 480 * 480}] $row_y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
}
