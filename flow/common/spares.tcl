# -----------------------------------------------------------------------------
# spares.tcl : spare island contents and insertion
# -----------------------------------------------------------------------------

# =============================================================================
# Island contents
# =============================================================================

# Cells of a gate island and the cells that a register island adds, with
# their counts and the function part of their instance names
set spare_gate_cells {
    sg13g2_mux2_1    4  mux2
    sg13g2_nand2_1   2  nand2
    sg13g2_nor2_1    2  nor2
    sg13g2_inv_1     2  inv
    sg13g2_xor2_1    1  xor2
    sg13g2_a21oi_1   1  a21oi
    sg13g2_o21ai_1   1  o21ai
    sg13g2_and2_1    1  and2
    sg13g2_or2_1     1  or2
    sg13g2_buf_2     2  buf
}
set spare_register_cells {
    sg13g2_sdfrbpq_1 2  flop
    sg13g2_slgcp_1   1  gate
}
set spare_tie_cell   sg13g2_tielo
set spare_tie_loads  8
set spare_rows       {gate 2 register 3}

# Cells of one island kind as {master function} pairs, ties last
proc spare_island_cells {kind} {
    set cells {}
    set inputs 0
    set lists [list $::spare_gate_cells]
    if {$kind eq "register"} {
        lappend lists $::spare_register_cells
    }
    foreach list $lists {
        foreach {master count function} $list {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [list $master $function]
                incr inputs [llength [spare_tied_pins [[ord::get_db] findMaster $master]]]
            }
        }
    }
    set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    for {set index 0} {$index < $ties} {incr index} {
        lappend cells [list $::spare_tie_cell tie]
    }
    return $cells
}

# Input pins that a tie holds. A clock gate's clock pin goes on the tree and
# a flop's on its gate.
proc spare_tied_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            continue
        }
        lappend pins [$mterm getName]
    }
    return $pins
}

# =============================================================================
# Planning input
# =============================================================================

# Rows, macros, held cells and the placed logic go to the planner, in DBU.
# Registers are the flip-flops and latches, clock gates aside. Global
# placement leaves cells over the macros, so the cells are given at their
# places from a trial legalization, which is then undone.
proc write_spare_layout {path settings} {
    set block [ord::get_db_block]
    set saved {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![$inst isFixed]} {
            lappend saved $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
        }
    }
    detailed_placement
    set out [open $path w]
    puts $out "dbu [$block getDbUnitsPerMicron]"
    set core [$block getCoreArea]
    puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

    set site_width 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] x y
        set width [expr {[$row getSiteCount] * [$row getSpacing]}]
        puts $out "row $x $y [expr {$x + $width}] [expr {$y + [$site getHeight]}] [$row getOrient]"
    }
    puts $out "site $site_width"

    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $out "fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if {[$master isBlock]} {
            puts $out "obstacle $corners"
            continue
        }
        if {[$inst isFixed]} {
            puts $out "fixed $corners"
        }
        if {[$master getType] ne "CORE" || [string match *fill* [$master getName]]} {
            continue
        }
        set register [expr {[$master isSequential] && ![string match *lgcp* [$master getName]]}]
        puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $register $corners"
    }

    foreach kind {gate register} {
        set masters [lmap cell [spare_island_cells $kind] {lindex $cell 0}]
        puts $out "island $kind [dict get $::spare_rows $kind] [join $masters]"
        foreach master [lsort -unique $masters] {
            puts $out "master $master [[[ord::get_db] findMaster $master] getWidth]"
        }
    }
    dict for {name value} $settings {
        puts $out "set $name $value"
    }
    close $out

    foreach {inst location orient status} $saved {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
}

# =============================================================================
# Insertion
# =============================================================================

# Builds the planned islands. Every input is held by a tie cell of its own
# island, never by a supply net, so that a change in metal alone can cut the
# tie and join a signal. Outputs stay open, and a register island's flops
# hang on its own clock gate, whose enables are tied low and whose clock pin
# joins clock_net. Spares are fixed in place, and all but the flops and the
# clock gate are held from repair; the tree builder stops on a held flop.
proc insert_spares {plan clock_net table} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set out   [open $table w]
    puts $out "instance\tcell\tx\ty\torient\tisland\tkind"

    set islands {}
    set slots {}
    set input [open $plan]
    while {[gets $input line] >= 0} {
        set words [split $line]
        switch [lindex $words 0] {
            island {
                lassign $words - kind index
                dict lappend islands $kind $index
            }
            slot {
                lassign $words - kind index slot x y orient
                dict set slots $kind $index $slot [list $x $y $orient]
            }
        }
    }
    close $input

    set counts {gate 0 register 0}
    foreach kind {register gate} {
        if {![dict exists $islands $kind]} {
            continue
        }
        set cells [spare_island_cells $kind]
        foreach index [dict get $islands $kind] {
            set island [format "%s%02d" [string index $kind 0] $index]
            set used {}
            set tied {}
            set created {}
            foreach cell $cells slot [lsearch -all $cells *] {
                lassign $cell master_name function
                set number [expr {[dict exists $used $function] ? [dict get $used $function] : 0}]
                dict set used $function [expr {$number + 1}]
                set name "spare_${island}_${function}_$number"
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master $name]
                lassign [dict get $slots $kind $index $slot] x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend created $inst $function
                if {$function ne "tie"} {
                    foreach pin [spare_tied_pins $master] {
                        lappend tied [$inst findITerm $pin]
                    }
                }
                puts $out [join [list $name $master_name $x $y $orient $island $kind] \t]
            }

            # Ties in order, each with up to the fanout limit of inputs
            set ties {}
            foreach {inst function} $created {
                if {$function eq "tie"} {
                    lappend ties $inst
                }
            }
            foreach tie $ties tie_index [lsearch -all $ties *] {
                set net [odb::dbNet_create $block "spare_${island}_low_$tie_index"]
                [$tie findITerm L_LO] connect $net
                foreach iterm [lrange $tied [expr {$tie_index * $::spare_tie_loads}] \
                                         [expr {($tie_index + 1) * $::spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
            }

            # Register island clocking
            set gate [$block findInst "spare_${island}_gate_0"]
            if {$gate ne "NULL"} {
                [$gate findITerm CLK] connect $clock_net
                set gated [odb::dbNet_create $block "spare_${island}_gclk"]
                [$gate findITerm GCLK] connect $gated
                foreach {inst function} $created {
                    if {$function eq "flop"} {
                        [$inst findITerm CLK] connect $gated
                    }
                }
            }
            foreach {inst function} $created {
                if {$function ni {flop gate}} {
                    $inst setDoNotTouch 1
                }
            }
            dict incr counts $kind
        }
    }
    close $out
    global_connect
    puts [format "SPARES %d gate islands, %d register islands" [dict get $counts gate] [dict get $counts register]]
}

# =============================================================================
# Clock
# =============================================================================

# The spare clock gates stay off the tree builder's sinks, which would give
# each island a leaf of its own across sparse ground. They leave their net
# before the tree is built and join the nearest leaf after it.
proc detach_spare_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_r*_gate_* [$inst getName]]} {
            [$inst findITerm CLK] disconnect
            lappend gates $inst
        }
    }
    return $gates
}

# A spare gate joins the net of the tree that passes nearest to it, judged
# by the places of the net's driver and loads, so that its wire stays short
# and no leaf's slew suffers. Nets of memories and of spares, the held trunk
# nets and full nets are passed over, and so is a net across a macro, which
# no wire crosses. The spare flops do not care where on the tree they are.
proc attach_spare_gates {gates fanout_limit} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads 0
        set usable 1
        set places [list [[$driver getInst] getLocation]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
                set usable 0
            }
            lappend places [$inst getLocation]
        }
        if {$usable && $loads > 0 && $loads < $fanout_limit} {
            dict set nets $net $places
        }
    }

    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        dict for {net places} $nets {
            foreach place $places {
                lassign $place x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {($best eq "" || $distance < $best_distance) && ![across_macro $macros $gate_x $gate_y $x $y]} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "no clock net for [$gate getName]"
        }
        [$gate findITerm CLK] connect $best
        set places [dict get $nets $best]
        if {[llength $places] >= $fanout_limit} {
            dict unset nets $best
        } else {
            dict lappend nets $best [list $gate_x $gate_y]
        }
        puts [format "SPARES %s on %s, %.1f um from its nearest pin" [$gate getName] [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# A macro lies across the way between two points where it spans the
# vertical gap between them and reaches into their horizontal span.
proc across_macro {macros x1 y1 x2 y2} {
    set low  [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach box $macros {
        if {[$box yMin] >= $low && [$box yMax] <= $high &&
            [$box xMin] < max($x1, $x2) && [$box xMax] > min($x1, $x2)} {
            return 1
        }
    }
    return 0
}
