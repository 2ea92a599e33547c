# -----------------------------------------------------------------------------
# reports.tcl : rx_partition placement timing at the slow corner
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/common/checks.tcl

read_db $build/6_dpl.odb
read_constraints $sdc_func

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# =============================================================================
# Summary
# =============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

# Paths between the top and the partition start or end at a port. They are
# held to 1.0 ns of slack at placement, because the top's clock paths to two
# partitions share nothing below the die centre. The reset's recovery paths
# run through its buffer tree and are listed apart.
proc worst_path_slack {args} {
    set worst 1e9
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [$path slack])}]
    }
    return $worst
}
set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports rst_n]]
set boundary_slack [expr {min([worst_path_slack -from $data_inputs], \
                              [worst_path_slack -to [all_outputs]])}]
set reset_slack [worst_path_slack -from [get_ports rst_n]]

# =============================================================================
# Reports
# =============================================================================

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt

report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 5 \
    -fields {fanout} > $reports/inputs.rpt
report_checks -to [all_outputs] -path_delay max -group_path_count 5 \
    -fields {fanout} > $reports/outputs.rpt

# Every memory read: from the macro clock through its data outputs, and the
# worst path into each macro
set memory_slack {}
file delete $reports/memory_read.rpt $reports/memory_write.rpt
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name  [$inst getName]
    set cell  [get_cells $name]
    set read  [get_pins -of_objects $cell -filter "direction == output"]
    set write [get_pins -of_objects $cell -filter "direction == input"]
    set path  [lindex [find_timing_paths -through $read -path_delay max] 0]
    lappend memory_slack $name [$path slack]
    report_checks -through $read -path_delay max -group_path_count 8 \
        -fields {slew cap fanout} -format full_clock_expanded >> $reports/memory_read.rpt
    report_checks -to $write -path_delay max >> $reports/memory_write.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# =============================================================================
# Routability
# =============================================================================

# The router writes its congestion report only where gcells overflow.
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}

# =============================================================================
# Static drop
# =============================================================================

# An estimate from the timer's default switching activity, with the supply
# fed at the TopMetal1 straps, as the top feeds them. Sign-off judges the
# drop with the testbench's activity.
set supply 1.08
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drop {}
foreach net {VDD VSS} {
    tee -variable text [list analyze_power_grid -net $net -source_type STRAPS]
    regexp {Worstcase IR drop: *([-0-9.e+]+)} $text -> volts
    lappend drop $net [expr {100.0 * $volts / $supply}]
}
report_power > $reports/power.rpt

# =============================================================================
# Record
# =============================================================================

set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ns      %.3f" $setup_wns]
puts $summary [format "setup_tns_ns      %.3f" $setup_tns]
puts $summary [format "hold_wns_ns       %.3f" $hold_wns]
puts $summary [format "boundary_slack_ns %.3f" [sta::time_sta_ui $boundary_slack]]
puts $summary [format "reset_slack_ns    %.3f" [sta::time_sta_ui $reset_slack]]
foreach {name slack} $memory_slack {
    puts $summary [format "read_slack_ns     %.3f  %s" [sta::time_sta_ui $slack] $name]
}
puts $summary [format "overflow          %s" $overflow]
foreach {net percent} $drop {
    puts $summary [format "ir_drop_pct       %.2f  %s" $percent $net]
}
puts $summary [format "area_um2          %.0f" $area]
close $summary
puts [read [open $reports/summary.txt]]
