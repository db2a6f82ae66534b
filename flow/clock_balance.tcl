# ----------------------------------------------------------------------
#  clock_balance.tcl    tree delays at ss and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_rebalance.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# ======================================================================
#  Balance at ss
# ======================================================================
# The spread grew by about 0.3 ns from placement estimates to the routed
# layout, so the window leaves 0.35 ns of the 0.6 ns skew limit for that.
#
# Each pass is legalized before it is measured. The chains in front of the
# line starts pile up beside the root cluster, and the final legalization
# spread them by 20 to 30 um, which loaded each clkbuf_2 with that much
# wire and put the latest registers 0.30 ns later than the balance saw.
balance_passes 0.25 -placement leaf_delay {{} detailed_placement}

# ======================================================================
#  Forwarded clock
# ======================================================================
# Delay stages bring the pin near both targets, converted to ss by the
# pin's own ratio, and the trim closes what is left.
set bf_sinks [bf_sinks]
set port_buffer [[driver_of [[$::block findBTerm bf_clk] getNet]] getInst]
set bf_pin [sta::get_port_pin_error port [get_ports bf_clk]]
for {set round 1} {$round <= 4} {incr round} {
    lassign [bf_gaps $bf_sinks] gap fast_gap
    set ratio [expr {[slow_arrival $bf_pin] / [fast_arrival $bf_pin]}]
    set gap [expr {max($gap, $fast_gap * $ratio)}]
    if {$gap < 0.05 || [delay_pin [$port_buffer findITerm A] $gap [expr {$gap + 0.3}] bf_delay] == 0.0} break
    estimate_parasitics -placement
}
bf_trim $bf_sinks -placement bf_delay
bf_report $bf_sinks

# The later pin eats into the bf outputs' hold at ff. Each output gets two
# delay gates in front of its port buffer, about 0.4 ns at ff, which its
# 24 ns output budget easily takes. The flow's own hold repair cannot do
# it, because with both corners loaded bf_clk at its port takes the slow
# corner's latency at the fast one too.
set dbu [$::block getDbUnitsPerMicron]
foreach port [$::block getBTerms] {
    set name [$port getName]
    if {![string match bf_data* $name] && $name ne "bf_valid"} continue
    set input [[[driver_of [$port getNet]] getInst] findITerm A]
    lassign [$input getAvgXY] found x y
    foreach stage {1 2} {
        set label bf_hold_[regsub -all {\W} $name _]_$stage
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list [pin_name $input]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $label -net_name $label
    }
}

# ======================================================================
#  Clock net type
# ======================================================================
# The delay stages made new clock nets, which take the clock type so that
# the router and the repairs treat them as clock.
source [file join [file dirname [info script]] clock_nets.tcl]
mark_clock_nets $::block

# ======================================================================
#  Constraints on the built tree
# ======================================================================
# Port budgets now take the registers' mean arrival, so the SDC is read
# again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(TEAK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ======================================================================
#  Timing repair
# ======================================================================
# With both corners loaded, bf_clk at its port takes the slow corner's
# latency at the fast one too, and the bf outputs showed a 2 ns hold miss
# that no buffer chain mends. Their hold is left out of this repair and
# is judged one corner at a time.
repair_timing_helper -setup
set_false_path -hold -to [get_ports {bf_data[*] bf_valid}]
repair_timing_helper -hold
unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]
report_worst_slack -max
report_worst_slack -min
report_tns

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
