# -----------------------------------------------------------------------------
# final_reports.tcl : rx_partition timing and clock wiring after routing
# -----------------------------------------------------------------------------

source flow/common/corners.tcl
source flow/partition/settings.tcl
source flow/partition/settings_late.tcl
source flow/common/checks.tcl
source flow/partition/timing_reports.tcl

read_db $build/final.odb
extract_for_timing $build/final.spef

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

report_stage final
report_clock_wires $build/reports/final/clock_wires.rpt
puts [read [open $build/reports/final/clock_wires.rpt]]

# The scan enable must reach every flop through a tree within the fanout limit.
set widest 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "FINAL scan_en widest fanout $widest"
