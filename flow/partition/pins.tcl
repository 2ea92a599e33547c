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

set strip_west [expr {$lane_west - $macro_halo}]

set_io_pin_constraint -pin_names [expand_ports $pins_south] -group -order \
    -region bottom:[format %.2f $lane_east]-[format %.2f $core_east]
set_io_pin_constraint -pin_names [expand_ports $pins_north] -group -order \
    -region top:[format %.2f $strip_west]-[format %.2f $core_east]

# Scan pins sit in band C, where the chains enter and leave every partition
set band_c_north [expr {[[[find_macro u_work1] getBBox] yMin] / double($dbu) - $macro_halo}]
set_io_pin_constraint -pin_names [expand_ports $pins_west] -group -order \
    -region left:10-[format %.2f $band_c_north]
set_io_pin_constraint -pin_names [expand_ports $pins_east] -group -order \
    -region right:10-[format %.2f $band_c_north]

# The south group holds 158 pins in one order, so pins stand on every track
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v \
    -min_distance 1 -min_distance_in_tracks \
    -write_pin_placement $build/pins.txt

write_db $build/2_pins.odb
