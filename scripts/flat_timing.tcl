# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing and clock arrivals of one corner
# ----------------------------------------------------------------------------

foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $env($name)
}
set out $env(CHECK_OUT)

# =============================================================================
# Design and parasitics
# =============================================================================

foreach library $env(CHECK_LIBS) {
    read_liberty $library
}
foreach netlist $env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $env(CHECK_TOP)

# A SPEF names its instances with its own divider, which the timer must use
# while it reads that file.
proc read_parasitics {spef args} {
    set header [open $spef]
    set divider /
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

read_parasitics $env(CHECK_SPEF)
foreach copy $env(CHECK_COPIES) {
    read_parasitics $env(CHECK_BLOCK_SPEF) -path $copy
}

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
foreach sdc $env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# =============================================================================
# Slack
# =============================================================================

puts [format "FIGURE setup_wns_ns %.4f" [sta::worst_slack -max]]
puts [format "FIGURE setup_tns_ns %.4f" [sta::total_negative_slack -max]]
puts [format "FIGURE hold_wns_ns %.4f" [sta::worst_slack -min]]
puts [format "FIGURE hold_tns_ns %.4f" [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt

# =============================================================================
# Clock arrivals
# =============================================================================

# Late arrivals at every rising-edge flop and memory clock pin, counted from
# the clock pin, so that every sink carries the same derate.
set clock $env(CHECK_CLOCK)
set source [sta::get_port_pin_error port [get_ports $clock]]
set origin [[sta::vertex_worst_arrival_path_rf [lindex [$source vertices] 0] rise max] arrival]

set sinks [open $out/sinks.txt w]
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        puts "UNREACHED [get_full_name $pin]"
        continue
    }
    puts $sinks [format "%.4f %s" [sta::time_sta_ui [expr {[$path arrival] - $origin}]] [get_full_name $pin]]
    incr count
}
close $sinks
puts "FIGURE sinks $count"

# =============================================================================
# Result port against the clock pin
# =============================================================================

# The output delay is set again without a reference pin, so the result
# registers' own clock latency counts against the budget.
if {$env(CHECK_RESULT_PORTS) ne ""} {
    set results [get_ports $env(CHECK_RESULT_PORTS)]
    set_output_delay -clock $clock -max $env(CHECK_RESULT_DELAY) $results
    set worst 1e9
    set launch 0.0
    set ends [find_timing_paths -to $results -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
        set worst [expr {min($worst, [$end slack])}]
        set start [get_property $end startpoint]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$start vertices] 0] rise max]
        if {$path ne "NULL"} {
            set launch [expr {max($launch, [$path arrival] - $origin)}]
        }
    }
    report_checks -to $results -path_delay max -format full_clock_expanded > $out/result.rpt
    if {[llength $ends]} {
        puts [format "FIGURE result_slack_ns %.4f" [sta::time_sta_ui $worst]]
        puts [format "FIGURE result_clock_ns %.4f" [sta::time_sta_ui $launch]]
    }
}

puts "FLAT DONE $env(SIGNOFF_MODE) $env(SIGNOFF_CORNER)"
