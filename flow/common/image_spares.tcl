# -----------------------------------------------------------------------------
# image_spares.tcl : layout picture with the spare islands marked
# -----------------------------------------------------------------------------

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_root/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
}
if {[info exists env(PARTITION_LEF)]} {
    read_lef $env(PARTITION_LEF)
}
read_def $env(IMAGE_DEF)

# Macros and spares alone, without wires
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set options {}
foreach control {Nets/* Layers/*} {
    lappend options -display_option [list $control false]
}
save_image -width $env(IMAGE_WIDTH) {*}$options $env(IMAGE_PNG)
