# -----------------------------------------------------------------------------
# timing_plan.tcl : near-critical endpoints by cause, one corner
# -----------------------------------------------------------------------------

foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $env($name)
}
set level $env(PLAN_LEVEL)
set out   $env(PLAN_OUT)
file mkdir $out

# Endpoints below these slacks are listed, and every endpoint within the
# window counts towards its class's worst slack (ns).
set setup_listed 0.3
set hold_listed  0.1
set setup_window 2.5
set hold_window  0.5

# =============================================================================
# Design and parasitics
# =============================================================================

foreach file [concat $env(PLAN_LIBS) $env(PLAN_NETLISTS) $env(PLAN_SPEF) $env(PLAN_BLOCK_SPEF)] {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

foreach library $env(PLAN_LIBS) {
    read_liberty $library
}
foreach netlist $env(PLAN_NETLISTS) {
    read_verilog $netlist
}
link_design $level

# The timer reads instance paths with / between levels, so a SPEF with any
# other divider would leave its nets unannotated.
proc read_parasitics {spef args} {
    set header [open $spef]
    set divider ""
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $header
    if {$divider ne "/"} {
        error "$spef has divider '$divider', not /"
    }
    read_spef {*}$args $spef
}

read_parasitics $env(PLAN_SPEF)
foreach copy $env(PLAN_COPIES) {
    read_parasitics $env(PLAN_BLOCK_SPEF) -path $copy
}

# =============================================================================
# Constraints
# =============================================================================

# Sign-off times the top with each partition as one cell, so the top's port
# budgets count from the mean clock arrival at the top's own registers. The
# flat view leaves the partitions' registers out of that mean once the SDC
# has sourced the sign-off procedures, and stops if they lack that step.
proc own_registers_only {command args} {
    if {![string match */sdc.tcl [lindex $command 1]]} {
        return
    }
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "the sign-off procedures have no ::clock_arrival::sinks to restrict"
    }
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} {
        dict map {corner pins} [::clock_arrival::every_sink $clock] {
            dict filter $pins script {pin time} {
                expr {![string match u_part*/* [get_full_name $pin]]}
            }
        }
    }
}
if {$env(PLAN_COPIES) ne ""} {
    trace add execution source leave own_registers_only
}

set ::clock_tree_built 1
read_sdc $env(PLAN_SDC)
set_propagated_clock [all_clocks]
set reference [at_mean_arrival clk]
if {[llength $reference] > 2} {
    puts "REFERENCE [get_full_name [lindex $reference end]]"
}

report_parasitic_annotation -report_unannotated > $out/unannotated.txt

# =============================================================================
# Cause classes
# =============================================================================

# Partition names at the top carry the copy's instance name in front.
proc local_name {name} {
    regsub {^u_part[0-9]+/} $name {} name
    return $name
}

proc copy_of {name} {
    if {[regexp {^(u_part[0-9]+)/} $name -> copy]} {
        return $copy
    }
    return ""
}

proc is_port {name} {
    return [expr {[string first / $name] < 0}]
}

proc pin_or_port {name} {
    if {[is_port $name]} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

proc library_pin {pin} {
    if {[catch {get_property $pin lib_pin_name} name]} {
        return ""
    }
    return $name
}

proc memory_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $cell is_memory]} {
        return [get_full_name $cell]
    }
    return ""
}

proc unit_of {name} {
    set local [lindex [split [local_name $name] /] 0]
    if {[string first . $local] >= 0} {
        return [lindex [split $local .] 0]
    }
    return "registers of the level"
}

proc cause {start_pin end_pin check} {
    global level
    set start [get_full_name $start_pin]
    set end   [get_full_name $end_pin]
    set start_local [local_name $start]
    set end_local   [local_name $end]

    # Resets
    if {[library_pin $end_pin] in {RESET_B SET_B}} {
        return [expr {$check eq "setup" ? "reset recovery" : "reset removal"}]
    }

    # Ports
    if {[is_port $end] || [is_port $start]} {
        set port [expr {[is_port $end] ? $end : $start}]
        switch -glob -- $port {
            res_*   { return "result port" }
            scan_*  { return "scan ports" }
            ring_*  { return "ring ports" }
            rst_n   { return "reset ports" }
            smp_*   { return [expr {$level eq "rx_top" ? "sample stream input" : "partition ports"}] }
            default { return "partition ports" }
        }
    }

    # Doppler loop and ratio broadcast
    foreach name [list $start_local $end_local] {
        if {[string match u_loop.* $name] || [string match bcast_ratio_q* $name] || [string match ctl_ratio_q* $name]} {
            return "Doppler loop and ratio broadcast"
        }
    }

    # Memories
    set memory [memory_of $start_pin]
    if {$memory ne ""} {
        switch -glob -- [local_name $memory] {
            u_sbuf* { return "sample buffer read" }
            u_work* { return "working memory read" }
            default { return "top memory read" }
        }
    }
    if {[memory_of $end_pin] ne ""} {
        return "memory inputs"
    }

    # Clock gates and scan
    set end_cell [get_cells -quiet -of_objects $end_pin]
    if {$end_cell ne "" && [string match *lgcp* [get_property $end_cell ref_name]]} {
        return "clock gate enable"
    }
    if {[library_pin $end_pin] eq "SCD"} {
        return "scan shift"
    }

    # Top to partition
    if {[copy_of $start] ne [copy_of $end]} {
        return "top-to-partition boundary"
    }

    # Partition datapath
    switch -regexp -- $end_local {
        {^u_fft\.u_butterfly\.(high|low)_[iq]\[} { return "butterfly twiddle multiply" }
        {^u_fft\.u_butterfly\.out_[uv]_}         { return "butterfly sum and scaling" }
        {^u_fft\.u_butterfly\.}                  { return "butterfly operands" }
        {^u_farrow\.(high|low)_q\[}              { return "resampler multiply" }
        {^u_power\.}                             { return "power stage" }
    }
    return "other ([unit_of $end])"
}

# =============================================================================
# Endpoints
# =============================================================================

set classes [dict create]
set counts  [dict create]
set summary [open $out/classes.txt w]
file delete $out/setup_worst.rpt $out/hold_worst.rpt
set key "$level $SIGNOFF_MODE $SIGNOFF_ROLE"

foreach check {setup hold} min_max {max min} listed [list $setup_listed $hold_listed] \
        window [list $setup_window $hold_window] {
    set ends [find_timing_paths -path_delay $min_max -slack_max $window -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack]
    set listing [open $out/${check}_endpoints.txt w]
    puts $listing [format "%-9s %-34s %-60s %s" "Slack ns" Class Startpoint Endpoint]
    foreach end $ends {
        set slack [get_property $end slack]
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set class [cause $start_pin $end_pin $check]
        if {![dict exists $classes $check $class]} {
            dict set classes $check $class [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
            dict set counts $check $class 0
        }
        if {$slack < $listed} {
            dict set counts $check $class [expr {[dict get $counts $check $class] + 1}]
            puts $listing [format "%9.4f %-34s %-60s %s" $slack $class [get_full_name $start_pin] \
                               [get_full_name $end_pin]]
        }
    }
    close $listing

    set worst [sta::worst_slack -$min_max]
    puts $summary [format "WORST %s %s %.4f" $key $check $worst]
    if {[dict exists $classes $check]} {
        dict for {class figures} [dict get $classes $check] {
            lassign $figures slack start end
            set count [dict get $counts $check $class]
            puts $summary [format "CLASS %s %s %4d %8.4f %s | %s -> %s" $key $check $count $slack $class $start $end]
            set report [open $out/${check}_worst.rpt a]
            puts $report "Class: $class\n"
            close $report
            report_checks -path_delay $min_max -through [pin_or_port $start] -to [pin_or_port $end] \
                -format full_clock_expanded -digits 3 >> $out/${check}_worst.rpt
        }
    }
}

# =============================================================================
# Memory clocks against their read registers
# =============================================================================

# Late arrivals at the memory's clock pin and at its read registers, counted
# from the clock pin of this level. The worst read path also gives the
# access time, the delay from the macro's output to the register, and the
# cells between them.
foreach memory [get_cells -hierarchical -filter "is_memory"] {
    set name [get_full_name $memory]
    foreach port {A B} {
        set outputs [get_pins -quiet $name/${port}_DOUT*]
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {$outputs eq "" || $clock_pin eq ""} {
            continue
        }
        set reads [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 \
                       -endpoint_path_count 1 -sort_by_slack]
        if {![llength $reads]} {
            continue
        }
        set memory_clock [get_property $clock_pin arrival_max_rise]
        set register_clocks [lmap read $reads {get_property [get_property $read endpoint_clock_pin] arrival_max_rise}]

        # Reads with a cell between the macro's output and the register
        set buffered 0
        foreach read $reads {
            foreach point [lrange [get_property $read points] 1 end-1] {
                if {[get_property [get_property $point pin] direction] eq "output"} {
                    incr buffered
                    break
                }
            }
        }

        set worst [lindex $reads 0]
        set worst_register_clock [get_property [get_property $worst endpoint_clock_pin] arrival_max_rise]
        set points [get_property $worst points]
        set output_arrival [get_property [lindex $points 0] arrival]
        set data_arrival [get_property [lindex $points end] arrival]
        set cells {}
        foreach point [lrange $points 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend cells [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        if {![llength $cells]} {
            set cells none
        }
        puts $summary [format "MEMORY %s %-28s %s %7.4f %4d %4d %7.4f %7.4f %7.4f %7.4f %7.4f %8.4f %s" $key \
            $name $port $memory_clock [llength $reads] $buffered [tcl::mathfunc::min {*}$register_clocks] \
            [tcl::mathfunc::max {*}$register_clocks] $worst_register_clock \
            [expr {$output_arrival - $memory_clock}] [expr {$data_arrival - $output_arrival}] \
            [get_property $worst slack] [join $cells ,]]
    }
}

close $summary
puts "PLAN DONE $key"
