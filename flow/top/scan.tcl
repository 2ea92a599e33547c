# ----------------------------------------------------------------------------
# scan.tcl : scan flop replacement in the top's own logic
# ----------------------------------------------------------------------------

source flow/top/load.tcl
resume 2_pins

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# This runs ahead of the power grid, on which the replacement fails. Each
# flop keeps its name, and its scan input reads its own output until the
# chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $pins Q]
  incr replaced
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
    lappend plain [$inst getName]
  }
}
puts "scan flops replaced: $replaced"
if {[llength $plain]} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}

write_db $build/3_scan.odb
