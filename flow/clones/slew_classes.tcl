# ----------------------------------------------------------------------
#  slew_classes.tcl    slew misses on global routes by net kind
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TEAK_SDC)
set_propagated_clock [all_clocks]
source $::env(TEAK_FLOW)/global_route_before.tcl
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# ======================================================================
#  Net kinds
# ======================================================================
# An enable net feeds the GATE or SCE pin of a leaf gate, directly or
# through the enable buffers of the clone tree.
proc net_kind {net} {
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master] && ![string match u_clocks/* [$inst getName]]} {
            set pin [[$term getMTerm] getName]
            if {$pin eq "GATE"} { return gate_enable }
            if {$pin eq "SCE"} { return scan_enable }
        }
        if {[regexp {(^|/)enable_\d+$} [$inst getName]] && ![$term isOutputSignal]} { return clone_enable_buffer_input }
    }
    if {[$net getSigType] eq "CLOCK"} { return clock }
    return other
}

report_check_types -max_slew -violators -format end > $::env(SLEW_REPORT)
set stream [open $::env(SLEW_REPORT)]
set counts [dict create]
set nets [dict create]
foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { dict incr counts port; continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set kind [net_kind $net]
    dict incr counts $kind
    dict set nets $kind [$net getName] 1
}
close $stream
dict for {kind count} $counts {
    puts "SLEW $kind pins $count nets [expr {[dict exists $nets $kind] ? [dict size [dict get $nets $kind]] : 0}]"
}
puts "SLEW total [sta::max_slew_violation_count]"
