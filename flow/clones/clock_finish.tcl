# ----------------------------------------------------------------------
#  clock_finish.tcl    forwarded clock, bf hold and timing repair
# ----------------------------------------------------------------------

# The flow folder holds the shared clock procs, by default this one.
set ::teak_flow [expr {[info exists ::env(TEAK_FLOW)] ? $::env(TEAK_FLOW) : [file dirname [file normalize [info script]]]}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_balance.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::teak_flow clock_rebalance.tcl]
source [file join $::teak_flow clock_nets.tcl]

set_propagated_clock [all_clocks]
source [file join $::teak_flow global_route_before.tcl]

# insert_buffer legalizes each new cell, and without a legalizer grid set
# up by a first detailed_placement it stopped on a division by zero.
detailed_placement
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# ======================================================================
#  Forwarded clock
# ======================================================================
# As in the flow's tree, the pin is brought 0.15 ns after the later of the
# bf register and block means at ss and 0.08 ns after the clk_root mean at
# ff, here on the global routes, by delay stages in front of the port
# buffer and a trim of its size.
set bf_sinks [bf_sinks]
bf_report $bf_sinks
set port_buffer [[driver_of [[$::block findBTerm bf_clk] getNet]] getInst]
set bf_pin [sta::get_port_pin_error port [get_ports bf_clk]]

# Each round is routed before the next estimate. The estimator stopped
# with EST-0104 when asked for global-route parasitics with new cells
# still unrouted.
for {set round 1} {$round <= 4} {incr round} {
    lassign [bf_gaps $bf_sinks] gap fast_gap
    set ratio [expr {[slow_arrival $bf_pin] / [fast_arrival $bf_pin]}]
    set gap [expr {max($gap, $fast_gap * $ratio)}]
    puts [format "bf_clk round %d: gap %.3f ns at ss" $round $gap]
    if {$gap < 0.05} break
    global_route -start_incremental
    estimate_parasitics -placement
    set placed [delay_pin [$port_buffer findITerm A] $gap [expr {$gap + 0.3}] bf_delay]
    rebalance_place_and_route
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {$placed == 0.0} break
}
# The trim of the flow's tree, with the estimate cleared by a placement
# estimate after each resize, because the resizer leaves the global-route
# parasitics of the resized nets marked invalid (EST-0104).
proc fresh_estimate {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc trim_bf {sinks port_buffer} {
    set pin [sta::get_port_pin_error port [get_ports bf_clk]]
    set port_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1}
    set stage_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
    set port_start [[$port_buffer getMaster] getName]
    for {set round 1} {$round <= 3} {incr round} {
        set stage [[driver_of [[$port_buffer findITerm A] getNet]] getInst]
        set stage_start [[$stage getMaster] getName]
        set sizes [expr {$stage_start in $stage_cells ? $stage_cells : [list $stage_start]}]
        set best {}
        foreach stage_cell $sizes {
            foreach port_cell $port_cells {
                replace_cell [$stage getName] $stage_cell
                replace_cell [$port_buffer getName] $port_cell
                fresh_estimate
                lassign [bf_gaps $sinks] gap fast_gap
                if {[get_property $pin slew_max] > 0.45} continue
                set arrival [slow_arrival $pin]
                if {$gap <= 0.0 && $fast_gap <= 0.0 && (![llength $best] || $arrival < [lindex $best 0])} {
                    set best [list $arrival $stage_cell $port_cell]
                }
            }
        }
        if {[llength $best]} {
            replace_cell [$stage getName] [lindex $best 1]
            replace_cell [$port_buffer getName] [lindex $best 2]
            break
        }
        replace_cell [$stage getName] $stage_start
        replace_cell [$port_buffer getName] $port_start
        if {$round == 3} break
        global_route -start_incremental
        estimate_parasitics -placement
        lassign [[$port_buffer findITerm A] getAvgXY] found x y
        set dbu [$::block getDbUnitsPerMicron]
        insert_stage [$port_buffer findITerm A] $::restore_cell [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] bf_delay
        rebalance_place_and_route
        fresh_estimate
    }
    fresh_estimate
    set stage [[driver_of [[$port_buffer findITerm A] getNet]] getInst]
    lassign [bf_gaps $sinks] gap fast_gap
    puts [format "bf_clk trim: %s and %s, gap %.3f ns at ss, %.3f ns at ff" \
        [[$stage getMaster] getName] [[$port_buffer getMaster] getName] $gap $fast_gap]
}

trim_bf $bf_sinks $port_buffer
global_route -start_incremental
rebalance_place_and_route
fresh_estimate
bf_report $bf_sinks

# The later pin eats into the bf outputs' hold at ff, so each output gets
# two delay gates in front of its port buffer, as in the flow's tree. On a
# global-route estimate insert_buffer routes the changed nets again at
# every call, so a placement estimate is taken first.
estimate_parasitics -placement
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
mark_clock_nets $::block

# ======================================================================
#  Constraints on the built tree
# ======================================================================
set ::clock_tree_built 1
read_sdc $::env(TEAK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ======================================================================
#  Enable trunks
# ======================================================================
# The enable buffers of the clones left each enable driver with a long
# net to its group buffers, and on global routes 2,174 pins of 476 such
# nets missed the slew limit at ss before any repair. They are repaired
# here with the margins of the global route stage, before timing repair.
# scan_en is freed for it, as in the placement step, because the repair
# skips a constant net. This session is no flow stage, so the kit's
# unusable cells are set above by hand: without them the repair used a
# probe_p_8 as a buffer, whose pin the router cannot reach (GRT-0029).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# ======================================================================
#  Timing repair
# ======================================================================
# As in the flow's tree step, on placement estimates, with the bf outputs'
# hold left to the corner steps after global routing.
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
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
