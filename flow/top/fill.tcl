# ----------------------------------------------------------------------------
# fill.tcl : top fill cells and final layout
# ----------------------------------------------------------------------------

source flow/top/load.tcl
resume 12_eco

# Decap cells break rule M1.b, so rows are filled with plain fill cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
