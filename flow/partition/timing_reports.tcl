# -----------------------------------------------------------------------------
# timing_reports.tcl : rx_partition timing and clock reports by stage
# -----------------------------------------------------------------------------

source flow/common/net_trees.tcl

# Extraction of the routed wires, handed to the timer through SPEF
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::kit_platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Clock pins of every register and memory
# Spare flops hold no data, and their tied clock gate leaves them unclocked
# for the flow's timer, so they are left out.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match spare_* [get_full_name $pin]]} {
            lappend sinks $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sinks [get_pins "[$inst getName]/A_CLK"]
        }
    }
    return [lsort -unique $sinks]
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Setup, hold, insertion and memory reads after a stage, into
# build/partition/reports/STAGE
proc report_stage {stage} {
    set reports $::build/reports/$stage
    file mkdir $reports
    set summary [open $reports/summary.txt w]

    # Slack by corner
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $summary [format "%-5s setup_wns_ns  %7.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $summary [format "%-5s setup_tns_ns  %7.3f" $corner \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        puts $summary [format "%-5s hold_wns_ns   %7.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        puts $summary [format "%-5s hold_tns_ns   %7.3f" $corner \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        report_checks -corner $corner -path_delay max -group_path_count 5 \
            -fields {slew cap fanout} -format full_clock_expanded > $reports/setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 \
            -format full_clock_expanded > $reports/hold_$corner.rpt
        report_clock_latency -corner $corner > $reports/latency_$corner.rpt
    }

    # Insertion and skew, on late arrivals with one derate for every sink.
    # The memories lead their read registers on purpose, so the registers'
    # own skew is given apart.
    set latest   0.0
    set earliest 1e9
    set register_earliest 1e9
    foreach pin [clock_sinks] {
        set time [arrival $pin]
        set latest   [expr {max($latest, $time)}]
        set earliest [expr {min($earliest, $time)}]
        if {![string match */A_CLK [get_full_name $pin]]} {
            set register_earliest [expr {min($register_earliest, $time)}]
        }
    }
    puts $summary [format "slow  insertion_ns  %7.3f" $latest]
    puts $summary [format "slow  skew_ns       %7.3f" [expr {$latest - $earliest}]]
    puts $summary [format "slow  reg_skew_ns   %7.3f" [expr {$latest - $register_earliest}]]

    # Memory reads at the slow corner, and each memory's clock against its
    # read registers
    file delete $reports/memory_read.rpt
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name    [$inst getName]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set path    [lindex [find_timing_paths -corner slow -through $outputs -path_delay max] 0]
        report_checks -corner slow -through $outputs -path_delay max -group_path_count 64 \
            -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded \
            >> $reports/memory_read.rpt
        set registers [read_registers $inst]
        set times [lmap register $registers {arrival [get_pins "[$register getName]/CLK"]}]
        set memory_time [arrival [get_pins $name/A_CLK]]
        puts $summary [format "slow  read_slack_ns %7.3f  %s" [sta::time_sta_ui [$path slack]] $name]
        puts $summary [format "slow  read_clock_ns %7.3f  read registers %.3f to %.3f  %s" \
            $memory_time [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $name]
    }

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    report_net_trees $reports/net_trees.txt [control_nets]
    close $summary
    puts [read [open $reports/summary.txt]]
}

# The read-data registers of a memory are the flops whose D input its data
# outputs reach through buffers alone.
proc read_registers {macro} {
    set registers {}
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
                lappend registers $inst
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return [lsort -unique $registers]
}

# Routed length of every clock net by layer and width
proc report_clock_wires {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set lengths {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set kind [expr {[$net getName] in {clk clk_trunk} ? "trunk" : "tree"}]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer  [$shape getTechLayer]
            set width  [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]

            # Patches below the layer's width are no wire.
            if {$width < [$layer getWidth]} {
                continue
            }
            set layer [$layer getName]
            set width [expr {$width / double($dbu)}]
            dict incr lengths [format "%-6s %-10s %.2f" $kind $layer $width] [expr {round($length)}]
        }
    }
    set out [open $file w]
    puts $out [format "%-6s %-10s %-9s %s" Kind Layer "Width um" "Length um"]
    foreach key [lsort [dict keys $lengths]] {
        lassign $key kind layer width
        puts $out [format "%-6s %-10s %-9s %d" $kind $layer $width [dict get $lengths $key]]
    }
    close $out
}
