# ----------------------------------------------------------------------------
# pdn.tcl : top power grid on TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

source flow/top/load.tcl
resume 3_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine grid
# ----------------------------------------------------------------------------

# TopMetal1 straps stop at the partitions, whose own TopMetal1 straps take
# their place. TopMetal2 runs across the whole die and is the top's supply
# pin layer.
define_pdn_grid -name spine -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid spine -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid spine -layer TopMetal1 -width 5.0  -pitch 50.0  -offset 25.0
add_pdn_stripe -grid spine -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 50.0
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
add_pdn_connect -grid spine -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' TopMetal1 pins meet the TopMetal2 straps above them.
define_pdn_grid -name partitions -macro -cells rx_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Spine memories
# ----------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4, so Metal5 straps cross
# them and climb to the spine's TopMetal1.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
