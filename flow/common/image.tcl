# -----------------------------------------------------------------------------
# image.tcl : small layout picture from a DEF
# -----------------------------------------------------------------------------

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_root/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

save_image -width 480 $env(IMAGE_PNG)
