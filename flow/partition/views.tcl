# -----------------------------------------------------------------------------
# views.tcl : rx_partition abstract and timing view of one corner
# -----------------------------------------------------------------------------

source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/partition/timing_reports.tcl

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Corner name, grade role, cell and macro Liberty corners
set view_corner $env(VIEW_CORNER)
set view_corners {
    slow  slow     slow_1p08V_125C  slow_1p08V_125C
    typ   typical  typ_1p20V_25C    typ_1p20V_25C
    fast  fast     fast_1p32V_m40C  fast_1p32V_m55C
}
foreach {name role cell_corner sram_corner} $view_corners {
    if {$name eq $view_corner} {
        break
    }
}
if {$name ne $view_corner} {
    error "no view corner $view_corner"
}

# =============================================================================
# Read
# =============================================================================

# Only this corner's libraries are loaded. With several, every view takes the
# slow clock-to-output, which hides hold misses at the top.
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach sram $kit_srams {
    read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}
read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $kit_srams {
    read_liberty $kit_root/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

read_db $build/final.odb

set grade_role $role
source constraints/grade.tcl
source $kit_platform/setRC.tcl
set views $build/views
file mkdir $views
extract_for_timing $views/rx_partition_$view_corner.spef

# The views are written from the constraints without the port driver, which
# the model would otherwise count into every arc. The top drives the ports
# with its own cells.
set source [open $sdc_func]
set view_sdc [open $views/rx_partition_$view_corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc

set ::clock_tree_built 1
read_sdc $views/rx_partition_$view_corner.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name rx_partition_$view_corner -cell_name $design \
    $views/rx_partition_$view_corner.lib

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/rx_partition.lef
}
