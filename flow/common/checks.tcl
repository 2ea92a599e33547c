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

# Stops on any endpoint that no constraint times and on unclocked registers
proc require_constrained {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
    if {[string trim $messages] ne ""} {
        error "untimed logic:\n[string range $messages 0 2000]"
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
