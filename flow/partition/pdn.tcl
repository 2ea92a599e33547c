# -----------------------------------------------------------------------------
# pdn.tcl : rx_partition power grid on Metal5 and TopMetal1
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/common/checks.tcl

read_db $build/3_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Trunk lane
# =============================================================================

# The trunk runs north on Metal5 against the layer's direction, so a blockage
# over the lane keeps the grid's Metal5 via pads out of it. It is taken away
# again once the grid is built, so that signals may still cross.
lassign [trunk_lane] lane_west lane_east
set core [$block getCoreArea]
set lane_blockage [odb::dbObstruction_create $block \
    [[ord::get_db_tech] findLayer Metal5] \
    [expr {round($lane_west * $dbu)}] [$core yMin] \
    [expr {round($lane_east * $dbu)}] [$core yMax]]

# =============================================================================
# Core grid
# =============================================================================

# The rails join the TopMetal1 straps through via stacks. TopMetal1 straps
# are the partition's supply pins, for the top's TopMetal2.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$tm1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# Macro grid
# =============================================================================

# The macros' supply pins run north to south on Metal4. Metal5 straps across
# them connect each pin, and rise to the core's TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

odb::dbObstruction_destroy $lane_blockage

# =============================================================================
# Check
# =============================================================================

# Every instance, macros included, must be connected to both supply nets,
# and every grid shape to its net's pins.
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# No grid shape on Metal5 may enter the trunk lane.
set lane_low  [expr {round($lane_west * $dbu)}]
set lane_high [expr {round($lane_east * $dbu)}]
set intruders 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $lane_low || [$box xMin] >= $lane_high} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"Metal5" in $layers} {
                incr intruders
            }
        }
    }
}
if {$intruders} {
    error "$intruders Metal5 grid shapes enter the trunk lane"
}

write_db $build/4_pdn.odb
