# -----------------------------------------------------------------------------
# fill.tcl : rx_partition fill cells and final layout
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl

read_db $build/12_eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose
require_supplies

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
