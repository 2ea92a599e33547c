# -----------------------------------------------------------------------------
# scan.tcl : rx_partition scan flop replacement
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl

read_db $build/2_pins.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The replacement runs before the power grid, because it fails on a layout
# whose grid is already built.
set scan_enable [[$block findBTerm scan_en] getNet]

# =============================================================================
# Replacement
# =============================================================================

# Each flop is rebuilt under its own name on its scan twin. Until the chains
# are stitched, the scan input reads the flop's own output, so shift holds.
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $connections Q]
    incr replaced
}

# =============================================================================
# Check
# =============================================================================

# Every register must now be a scan flop. The clock gates and the macros are
# the only other clocked cells.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    if {![string match sg13g2_sdf* $master_name] && $master_name ne "sg13g2_slgcp_1"} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
puts "SCAN flops replaced $replaced"
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}

write_db $build/3_scan.odb
