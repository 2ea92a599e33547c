# -----------------------------------------------------------------------------
# dpl.tcl : rx_partition detailed placement
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/common/checks.tcl
source flow/common/net_trees.tcl

read_db $build/5_spares.odb
read_constraints $sdc_func

set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
file mkdir $build/reports/dpl
report_net_trees $build/reports/dpl/net_trees.txt [control_nets]

write_db  $build/6_dpl.odb
write_def $build/6_dpl.def
write_verilog $build/6_dpl.v
