# ----------------------------------------------------------------------------
# image.tcl : top layout and clock pictures from a DEF
# ----------------------------------------------------------------------------

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit_root/sg13g2_sram/lef/$memory.lef
}
read_lef $env(PARTITION_LEF)
read_def $env(IMAGE_DEF)

save_image -width 720 $env(IMAGE_PNG)

# Clock wiring on the trunk layers and the macros alone
set options {}
foreach control {Layers/* Instances/StdCells/* Instances/Physical/* Nets/*} {
  lappend options -display_option [list $control false]
}
foreach control {Layers/Metal5 Layers/TopMetal1 Nets/Clock} {
  lappend options -display_option [list $control true]
}
save_image -width 720 {*}$options $env(IMAGE_CLOCK_PNG)
