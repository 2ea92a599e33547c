# -----------------------------------------------------------------------------
# image_clock.tcl : small picture of a routed clock tree
# -----------------------------------------------------------------------------

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_root/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# Only the clock nets and the macros are drawn.
set options {}
foreach control {Layers/* Instances/StdCells/* Instances/Physical/* Nets/*} {
    lappend options -display_option [list $control false]
}
foreach control {Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Nets/Clock} {
    lappend options -display_option [list $control true]
}

save_image -width 480 {*}$options $env(IMAGE_PNG)
