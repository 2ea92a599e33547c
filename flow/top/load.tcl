# ----------------------------------------------------------------------------
# load.tcl : views and checkpoints shared by the top's stages
# ----------------------------------------------------------------------------

# Stages after the tree set top_corners to time the slow and fast corners
# together. The others time the slow corner alone.
if {[info exists top_corners]} {
  source flow/common/corners.tcl
} else {
  source flow/common/kit.tcl
}

set build    $env(TOP_BUILD)
set reports  $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Spine memories and partition views
# ----------------------------------------------------------------------------

set partition_views [file dirname $env(PARTITION_LIB)]
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit_root/sg13g2_sram/lef/$memory.lef
}
read_lef $env(PARTITION_LEF)
if {[info exists top_corners]} {
  foreach {role cell_corner sram_corner} $kit_corners {
    foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
      read_liberty -corner $role $kit_root/sg13g2_sram/lib/${memory}_$sram_corner.lib
    }
    read_liberty -corner $role $partition_views/rx_partition_$role.lib
  }
} else {
  foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit_root/sg13g2_sram/lib/${memory}_$kit_corner.lib
  }
  read_liberty $env(PARTITION_LIB)
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(TOP_SDC)
  }
  read_sdc $sdc
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
}

proc resume {stage {sdc ""}} {
  read_db $::build/$stage.odb
  read_constraints $sdc
}
