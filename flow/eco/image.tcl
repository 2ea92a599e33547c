# ----------------------------------------------------------------------------
# image.tcl : ECO cells beside the result port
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

# The new cells and their nets in the highlight, fill and supplies hidden
select -type Inst -name eco_* -highlight 0
select -type Net -name eco_* -highlight 1
set options {}
foreach control {Instances/Physical/* Nets/*} {
  lappend options -display_option [list $control false]
}
save_image -width 1400 -area {0 40 1350 420} {*}$options $env(IMAGE_PNG)
exit
