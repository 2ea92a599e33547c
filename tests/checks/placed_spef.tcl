# ----------------------------------------------------------------------------
# placed_spef.tcl : estimated parasitics of a placed layout
# ----------------------------------------------------------------------------

# A stand-in for extracted parasitics while a level has no routed layout.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
if {[info exists env(BLOCK_LEF)]} {
    read_lef $env(BLOCK_LEF)
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $env(PLACED_DEF)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $env(PLACED_SPEF)
