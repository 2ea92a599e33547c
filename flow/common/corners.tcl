# -----------------------------------------------------------------------------
# corners.tcl : IHP SG13G2 views at the slow and fast corners
# -----------------------------------------------------------------------------

set kit_root       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform   $env(FLOW_HOME)/platforms/ihp-sg13g2

set kit_tech_lef   $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef   $kit_platform/lef/sg13g2_stdcell.lef
set kit_site       CoreSite

set kit_srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Cell and macro corners by role. The macros' fast view is characterized at
# -55 C, the nearest to the cells' -40 C.
set kit_corners {
    slow  slow_1p08V_125C  slow_1p08V_125C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}

# =============================================================================
# Read
# =============================================================================

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach sram $kit_srams {
    read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}

define_corners {*}[lmap {role cell_corner sram_corner} $kit_corners {set role}]
foreach {role cell_corner sram_corner} $kit_corners {
    read_liberty -corner $role $kit_platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach sram $kit_srams {
        read_liberty -corner $role $kit_root/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
}

# The slow corner's late derate also covers the fast one here, which only
# makes hold at the fast corner a little harder.
set grade_role slow
source constraints/grade.tcl

source $kit_platform/setRC.tcl
