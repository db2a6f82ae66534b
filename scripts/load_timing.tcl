# ----------------------------------------------------------------------
#  load_timing.tcl    parasitics and constraints for the timing checks
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

# ======================================================================
#  Parasitics
# ======================================================================
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "spef"} {
    read_spef $::env(CHECK_SPEF)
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
