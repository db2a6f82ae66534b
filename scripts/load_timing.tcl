# ----------------------------------------------------------------------
#  load_timing.tcl    parasitics and constraints for the timing checks
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

# ======================================================================
#  Parasitics
# ======================================================================
# Sign-off writes its SPEF with '|' between levels of a name, so the
# divider is taken from the file's own header.
proc read_parasitics {spef} {
    set divider /
    set stream [open $spef]
    for {set count 0} {$count < 100 && [gets $stream line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "spef"} {
    read_parasitics $::env(CHECK_SPEF)
} elseif {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}
puts "CHECK parasitics $parasitics"

# ======================================================================
#  Constraints
# ======================================================================
# The port budgets in the SDC take the mean register arrival once the tree
# is built, so the flag is set before the SDC is read.
set clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "CHECK clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"

# Analysis settings as in sign-off
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model and misses a load set after it. The SPEF is read again, as sign-off
# does, so that both time the same nets.
if {$parasitics eq "spef"} {
    read_parasitics $::env(CHECK_SPEF)
}
