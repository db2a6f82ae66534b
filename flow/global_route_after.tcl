# ----------------------------------------------------------------------
#  global_route_after.tcl    antenna repair on the global routes
# ----------------------------------------------------------------------

unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]

# ======================================================================
#  Antennas
# ======================================================================
repair_antennas -iterations 5 -ratio_margin 30

# ======================================================================
#  Repair after the diodes
# ======================================================================
# The diodes load their nets, and a weak driver can then break the slew
# limit at ss, so the nets are repaired again on the routes that now hold
# the diodes. repair_antennas leaves the diodes' nets marked invalid in the
# estimator (EST-0104), and a placement estimate ahead of the global-route
# one clears the mark.
#
# The repair routes each net that it changes at once, before its new
# buffers are legalized, and in a trial the router stopped on the output
# of one of them (GRT-0029). When that happens the new cells that lie off
# the rows are listed, every cell is legalized, the changed nets are
# routed, and the repair starts again on what is left.
source [file join [file dirname [info script]] repeater_spacing.tcl]
repeater::load_rows
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

estimate_parasitics -placement
estimate_parasitics -global_routing
set repair_start [clock seconds]
for {set pass 1} {1} {incr pass} {
    if {![catch {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose} message]} break
    if {![string match *GRT-0029* $message] || $pass == 4} {
        utl::error FLW 921 "Repair after the diodes stopped in pass $pass: $message"
    }

    set off 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {![llength [repeater::row_at $x $y]]} {
            if {[incr off] <= 5} { puts "Off the rows: [$inst getName] at [format {%.1f %.1f} $x $y]" }
        }
    }
    utl::warn FLW 922 "Repair pass $pass stopped on GRT-0029, $off new cells off the rows, legalizing"
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 923 "Repair after the diodes: [expr {[clock seconds] - $repair_start}] s in $pass passes"

# The nets that the repair routed again can break the rule anew (16 nets
# in a trial), so the diodes are placed once more on them.
repair_antennas -iterations 5 -ratio_margin 30

# ======================================================================
#  Checks
# ======================================================================
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source [file join [file dirname [info script]] clock_nets.tcl]
set faults [clock_net_faults [ord::get_db_block]]
if {[llength $faults]} {
    utl::error FLW 920 "[llength $faults] clock nets lost their type or rule, first: [lindex $faults 0]"
}
global_connect
