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

# ----------------------------------------------------------------------------
# Control nets
# ----------------------------------------------------------------------------

# The scan enable by its port, and the core reset by the output of its test
# mode mux, which is the first cell past buffers and inverters behind the
# synchronizer's last flop in u_core_reset. Repair may put an inverter pair
# between that flop and the mux, where the scan chain leaves the flop.
proc core_reset_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_core_reset.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$iterm isInputSignal] || [$master isSequential]} continue
        foreach output [$load getITerms] {
          if {![$output isOutputSignal]} continue
          if {[string match {sg13g2_[bi][un][fv]_*} [$master getName]]} {
            lappend pending [$output getNet]
          } else {
            return [$output getNet]
          }
        }
      }
    }
  }
  error "no test mode mux behind u_core_reset"
}

proc control_nets {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port scan_en"
  }
  return [list core_reset [core_reset_net] scan_en [$port getNet]]
}

# ----------------------------------------------------------------------------
# Sample nets
# ----------------------------------------------------------------------------

# Every net from a sample pin to the partition pins that it feeds, through
# the port buffer
proc sample_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match smp_data* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend nets $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
          lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
  }
  return $nets
}

# The sample nets cross the margin of about 10 um between the die's north
# edge and the partitions, where hold buffers overflowed global routing
# (198 gcell edges). Their hold after the tree is about +0.05 ns at the fast
# corner, hold uncertainty included, so they are kept out of hold repair,
# and sign-off and the flat check judge them.
proc hold_sample_nets {held} {
  foreach net [sample_nets] {
    $net setDoNotTouch $held
  }
}
