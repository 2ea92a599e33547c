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

# Every flop and memory clock pin of the clock is a sink. Its late arrival
# carries the corner's late derates and its early arrival the early ones, and
# both count from the same edge at the clock pin.
set clock $env(CHECK_CLOCK)

# Only arrivals tagged with the clock's rising edge count. A pin behind a
# constant still has an unclocked arrival of zero, which must not pass for an
# insertion.
proc clock_arrival {pin clock min_max} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string first " $clock ^ (clock prop)" [$path tag]] < 0} {
            continue
        }
        set arrival [$path arrival]
        if {$found eq "" || ($min_max eq "max" && $arrival > $found) || ($min_max eq "min" && $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}

set source [sta::get_port_pin_error port [get_ports $clock]]
set origin_late  [clock_arrival $source $clock max]
set origin_early [clock_arrival $source $clock min]
puts [format "FIGURE origin_late_ns %.4f" [sta::time_sta_ui $origin_late]]
puts [format "FIGURE origin_early_ns %.4f" [sta::time_sta_ui $origin_early]]

# Every register of this tree triggers on the rising edge at its pin. One that
# triggers on the falling edge would need its own origin, so it is reported
# and fails the check instead of being measured.
foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    puts "FALLING [get_full_name $pin]"
}

# Spare flops are held in reset behind a closed clock gate, so they are
# listed apart and kept out of the sinks and figures.
set spare_pins [dict create]
if {$env(CHECK_SPARES) ne ""} {
    set handle [open $env(CHECK_SPARES)]
    foreach name [split [string trim [read $handle]] \n] {
        dict set spare_pins $name 1
    }
    close $handle
}

set sinks [open $out/sinks.txt w]
set count(flop) 0
set count(memory) 0
set latest(flop) -1e9
set latest(memory) -1e9
set earliest_late 1e9
set earliest_early 1e9
set late_at [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $spare_pins [get_full_name $pin]]} {
        puts "SPARE [get_full_name $pin]"
        continue
    }
    set cell [get_lib_cells -of_objects [$pin instance]]
    if {[get_property $cell is_memory]} {
        set kind memory
    } else {
        set kind flop
    }
    set late [clock_arrival $pin $clock max]
    set early [clock_arrival $pin $clock min]
    if {$late eq "" || $early eq ""} {
        puts "UNREACHED [get_full_name $pin]"
        continue
    }
    set late [sta::time_sta_ui [expr {$late - $origin_late}]]
    set early [sta::time_sta_ui [expr {$early - $origin_early}]]
    set name [get_full_name $pin]
    puts $sinks [format "%s %.4f %.4f %s" $kind $late $early $name]
    dict set late_at $name $late

    incr count($kind)
    set latest($kind) [expr {max($latest($kind), $late)}]
    set earliest_late [expr {min($earliest_late, $late)}]
    set earliest_early [expr {min($earliest_early, $early)}]
}
close $sinks

puts "FIGURE sinks [expr {$count(flop) + $count(memory)}]"
puts "FIGURE flops $count(flop)"
puts "FIGURE memories $count(memory)"
if {$count(flop)} {
    puts [format "FIGURE insertion_flop_ns %.4f" $latest(flop)]
}
if {$count(memory)} {
    puts [format "FIGURE insertion_memory_ns %.4f" $latest(memory)]
}
if {$count(flop) + $count(memory)} {
    puts [format "FIGURE insertion_min_ns %.4f" $earliest_early]
    puts [format "FIGURE earliest_late_ns %.4f" $earliest_late]
    puts [format "FIGURE skew_ns %.4f" \
              [expr {max($latest(flop), $latest(memory)) - $earliest_late}]]
}

# A memory whose clock pins all lack an arrival would drop out of the figures
# without a trace, so every memory instance is listed against the sinks.
foreach memory [get_cells -hierarchical -filter "is_memory"] {
    set clocked 0
    foreach pin [get_pins -of_objects $memory] {
        if {[dict exists $late_at [get_full_name $pin]]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        puts "UNCLOCKED [get_full_name $memory]"
    }
}

# =============================================================================
# Result port against the clock pin
# =============================================================================

# The output delays are set again without a reference pin, so the result
# registers' own clock latency counts against the budget.
if {$env(CHECK_RESULT_PORTS) ne ""} {
    set results [get_ports $env(CHECK_RESULT_PORTS)]
    set_output_delay -clock $clock -max $env(CHECK_RESULT_SETUP) $results
    set_output_delay -clock $clock -min $env(CHECK_RESULT_HOLD) $results

    # Result registers
    set registers [get_fanin -to $results -startpoints_only -only_cells -flat]
    set launch -1e9
    foreach register $registers {
        foreach pin [get_pins -of_objects $register] {
            set name [get_full_name $pin]
            if {[dict exists $late_at $name]} {
                puts [format "RESULT %.4f %s" [dict get $late_at $name] $name]
                set launch [expr {max($launch, [dict get $late_at $name])}]
            }
        }
    }
    if {$launch > -1e9} {
        puts [format "FIGURE result_clock_ns %.4f" $launch]
    }

    # The path reports are written in full, so that the caller can hold each
    # path's own launch clock arrival against the same sink's arrival above.
    foreach {check min_max} {setup max hold min} {
        set ends [find_timing_paths -to $results -path_delay $min_max -group_path_count 100000 \
                      -endpoint_path_count 1]
        set worst 1e9
        foreach end $ends {
            set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
        }
        if {[llength $ends]} {
            puts [format "FIGURE result_%s_ns %.4f" $check $worst]
        }
        report_checks -to $results -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 4 > $out/result_$check.rpt
    }
}

puts "FLAT DONE $env(SIGNOFF_MODE) $env(SIGNOFF_CORNER)"
