# -----------------------------------------------------------------------------
# kit.tcl : IHP SG13G2 views used by every stage
# -----------------------------------------------------------------------------

set kit_root       $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform   $env(FLOW_HOME)/platforms/ihp-sg13g2

# The cells' views come from the flow platform, as sign-off reads them. Its
# technology LEF names the via rules that the grid's DEF refers to.
set kit_tech_lef   $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef   $kit_platform/lef/sg13g2_stdcell.lef
set kit_site       CoreSite

set kit_corner     slow_1p08V_125C
set kit_cell_lib   $kit_platform/lib/sg13g2_stdcell_$kit_corner.lib

set kit_srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# =============================================================================
# Read
# =============================================================================

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach sram $kit_srams {
    read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}

read_liberty $kit_cell_lib
foreach sram $kit_srams {
    read_liberty $kit_root/sg13g2_sram/lib/${sram}_$kit_corner.lib
}

set grade_role slow
source constraints/grade.tcl


source $kit_platform/setRC.tcl
