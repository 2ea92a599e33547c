# ----------------------------------------------------------------------------
# views.tcl : rx_top abstract and timing view of one corner
# ----------------------------------------------------------------------------

set build           $env(TOP_BUILD)
set views           $env(VIEW_DIR)
set sdc_func        constraints/rx_top.func.sdc

set view_srams {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set view_blocks [list rx_partition $env(PARTITION_LEF) $env(PARTITION_VIEW_DIR)]
source flow/common/view_corner.tcl

read_db $build/final.odb

file mkdir $views

extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $views/rx_top_$view_corner.spef
read_spef $views/rx_top_$view_corner.spef

# The views are written from the constraints without the port drivers, which
# the model would otherwise count into every arc, the clock's above all. The
# integrator drives the ports with cells of its own.
set source [open $sdc_func]
set view_sdc [open $views/rx_top_$view_corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

set ::clock_tree_built 1
read_sdc $views/rx_top_$view_corner.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name rx_top_$view_corner -cell_name rx_top \
  $views/rx_top_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rx_top.lef
}
