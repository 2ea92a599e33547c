# ----------------------------------------------------------------------------
# view_corner.tcl : kit and block views of one corner
# ----------------------------------------------------------------------------

set kit_root     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# Corner name, grade role, cell and macro Liberty corners
set view_corner $env(VIEW_CORNER)
set view_corners {
  slow  slow     slow_1p08V_125C  slow_1p08V_125C
  typ   typical  typ_1p20V_25C    typ_1p20V_25C
  fast  fast     fast_1p32V_m40C  fast_1p32V_m55C
}
foreach {name role cell_corner sram_corner} $view_corners {
  if {$name eq $view_corner} {
    break
  }
}
if {$name ne $view_corner} {
  error "no view corner $view_corner"
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several, every view takes the
# slow clock-to-output, which hides hold misses at the level above.
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach sram $view_srams {
  read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}
foreach {block lef block_views} $view_blocks {
  read_lef $lef
}

read_liberty $kit_platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $view_srams {
  read_liberty $kit_root/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach {block lef block_views} $view_blocks {
  read_liberty $block_views/${block}_$view_corner.lib
}

set grade_role $role
source constraints/grade.tcl
source $kit_platform/setRC.tcl
