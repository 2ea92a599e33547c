# -----------------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# -----------------------------------------------------------------------------

# Reads a constraint file and stops on any object it names that the design
# lacks, and on any exception left empty by that
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "$sdc names what the design lacks:\n[join $unmatched \n]"
    }
}

# Stops on any endpoint that no constraint times and on unclocked registers.
# The flow's timer takes a spare clock gate's tied-low enable as a constant
# and lists the spare flops behind it as unclocked, where the sign-off timer
# carries the clock through the gate, so those flops alone are passed over.
proc require_constrained {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
    set kept {}
    set header ""
    foreach line [split [string trim $messages] \n] {
        if {[regexp {unclocked register/latch pin} $line]} {
            set header $line
            continue
        }
        if {$header ne "" && [regexp {^\s*spare_r\d+_flop_\d+/CLK\s*$} $line]} {
            continue
        }
        if {$header ne "" && [regexp {^\s+\S+/\S+\s*$} $line]} {
            lappend kept $header
            set header ""
        } elseif {![regexp {^\s+\S+/\S+\s*$} $line]} {
            set header ""
        }
        lappend kept $line
    }
    set kept [string trim [join $kept \n]]
    if {$kept ne ""} {
        error "untimed logic:\n[string range $kept 0 2000]"
    }
}

# Stops on any instance whose supply pins are not on a supply net
proc require_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}
