# -----------------------------------------------------------------------------
# pins.tcl : rx_partition pin placement
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/partition/pin_order.tcl

read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_east  [expr {[$core xMax] / double($dbu)}]

# Bits of each listed bus in ascending order
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        set bits {}
        foreach term [[ord::get_db_block] getBTerms] {
            set term_name [$term getName]
            if {$term_name eq $name} {
                lappend bits [list -1 $term_name]
            } elseif {[regexp {^(\w+)\[(\d+)\]$} $term_name -> base index] && $base eq $name} {
                lappend bits [list $index $term_name]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Every port must stand in the pin order.
set ordered [concat $pin_clock [expand_ports [concat $pins_south $pins_north $pins_west $pins_east]]]
foreach term [$block getBTerms] {
    if {[$term getName] ni $ordered} {
        error "port [$term getName] is missing from the pin order"
    }
}

# =============================================================================
# Clock under the trunk lane
# =============================================================================

lassign [trunk_lane] lane_west lane_east
set lane_centre [expr {($lane_west + $lane_east) / 2.0}]
place_pin -pin_name $pin_clock -layer $pin_layer_v -location [list $lane_centre 0]

# =============================================================================
# Edges
# =============================================================================

# Every other pin stands where release 1.2 put it, so that the top and the
# SoC floorplan keep their wiring. The places were the pin placer's, within
# the regions of the order above, and are replayed from their table, which
# the pin order check then reads as the placer's intent.
set places flow/partition/pin_places.txt
set placed {}
set source [open $places]
foreach line [split [read $source] "\n"] {
    if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        lappend placed $name
    }
}
close $source
foreach name [lrange $ordered 1 end] {
    if {$name ni $placed} {
        error "port $name has no place in $places"
    }
}
file copy -force $places $build/pins.txt

write_db $build/2_pins.odb
