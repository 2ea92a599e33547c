# -----------------------------------------------------------------------------
# tree_loads.tcl : reset loads placed far from their driver
# -----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog tests/checks/bad/tree/tree_loads.v
link_design tree_loads

initialize_floorplan -die_area {0 0 400 400} -core_area {10 10 390 390} -site CoreSite

# Driver in the southwest corner, loads in the northeast
set block [ord::get_db_block]
foreach {name x y} {
    reset_driver  20.16  18.90
    first_reg    340.32 340.20
    second_reg   350.40 351.54
    third_reg    330.24 332.64
} {
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
}

plan_control_tree rst_n [$block findNet rst_n]
