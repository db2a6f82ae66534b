# ----------------------------------------------------------------------
#  global_route_after.tcl    antenna repair on the global routes
# ----------------------------------------------------------------------

unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]

# ======================================================================
#  Antennas
# ======================================================================
repair_antennas -iterations 5 -ratio_margin 30

# The diodes load their nets, and a weak driver can then break the slew
# limit at ss. A repair here is left out. repair_antennas leaves the
# diodes' nets marked invalid in the estimator, so a repair straight after
# it stops with EST-0104 even after a new global-route estimate. A
# placement estimate clears the mark, but the repair after it ran for 14
# minutes and stopped with GRT-0029 on a new long-wire buffer that the
# incremental router could not reach. The ECO stage repairs these nets on
# sign-off's extraction instead.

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
