# ----------------------------------------------------------------------
#  clock_finish.tcl    forwarded clock, bf hold and timing repair
# ----------------------------------------------------------------------

# TEAK_FLOW names the folder of the clock procs, by default this one.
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
# bf_clk leaves at the pin's arrival, and the bf registers launch at
# theirs. In shift mode bf_clk is timed as an output against the mean
# arrival of every register, which lies about 0.3 ns after the bf
# registers at ss, and a pin 0.1 ns after the bf registers missed that
# hold check by 0.15 ns. The pin is brought 0.15 ns after the later of the
# two means at ss by delay stages in front of its port buffer, on the
# global routes. The line to the port scales with the corner unlike the
# tree, and a pin set at ss alone came 0.014 ns before the mean at ff, so
# the pin is also held 0.08 ns after the mean at ff. With both corners
# loaded, a divided clock takes the slow corner's latency down to its
# divider at ff too, so the mean at ff is taken over the clk_root
# registers alone, and the margin allows for the window between them and
# the rest.
proc arrivals {terms {corner slow}} {
    set found {}
    foreach term $terms {
        set pin [get_pins -quiet [pin_name $term]]
        if {$pin eq ""} continue
        set arrival [${corner}_arrival $pin]
        if {$arrival ne ""} { lappend found $arrival }
    }
    return [lsort -real $found]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc tree_roots {} {
    set roots {}
    foreach gate {u_gate_free u_gate_root u_gate_half u_gate_quarter} {
        set roots [concat $roots [load_terms [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]]]
    }
    return $roots
}

proc bf_sinks {} {
    set bf {}
    foreach port [$::block getBTerms] {
        if {![string match bf_data* [$port getName]] && [$port getName] ne "bf_valid"} continue
        set inst [[driver_of [$port getNet]] getInst]
        while {![[$inst getMaster] isSequential]} {
            set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
        }
        lappend bf [$inst findITerm CLK]
    }
    set all {}
    foreach root [tree_roots] {
        foreach sink [sinks_below $root] {
            if {![[[$sink getInst] getMaster] isBlock]} { lappend all $sink }
        }
    }
    set root_registers {}
    foreach gate {u_gate_free u_gate_root} {
        foreach root [load_terms [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]] {
            foreach sink [sinks_below $root] {
                if {![[[$sink getInst] getMaster] isBlock]} { lappend root_registers $sink }
            }
        }
    }
    list $bf $all $root_registers
}

# The gaps at ss and at ff, positive while the pin is too early.
proc bf_gaps {sinks} {
    lassign $sinks bf all root_registers
    set pin [sta::get_port_pin_error port [get_ports bf_clk]]
    set target [expr {max([mean [arrivals $bf]], [mean [arrivals $all]]) + 0.15}]
    set fast_target [expr {[mean [arrivals $root_registers fast]] + 0.08}]
    list [expr {$target - [slow_arrival $pin]}] [expr {$fast_target - [fast_arrival $pin]}]
}

proc bf_report {sinks} {
    lassign $sinks bf all root_registers
    set pin [sta::get_port_pin_error port [get_ports bf_clk]]
    puts [format "bf_clk pin %.3f ns, bf registers %.3f ns, all registers %.3f ns at ss" [slow_arrival $pin] \
        [mean [arrivals $bf]] [mean [arrivals $all]]]
    puts [format "bf_clk pin %.3f ns, clk_root registers %.3f ns at ff" [fast_arrival $pin] \
        [mean [arrivals $root_registers fast]]]
}

proc route_new_cells {} {
    mark_clock_nets $::block
    detailed_placement
    global_route -end_incremental
}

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
    route_new_cells
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {$placed == 0.0} break
}

# The smallest delay stage is 0.3 ns at ss, and a gap below it was left
# open, which missed the shift output hold by 0.012 ns at tt and 0.020 ns
# at ff in the routed block. The port buffer and the clkbuf_2 in front of
# it are sized down instead, a few tens of ps a step. Of the sizes that
# close both gaps with the pin slew under 0.45 ns at ss, the earliest is
# kept, and when none does, a clkbuf_2 goes in front and the sizes are
# tried again.
#
# The estimate is cleared by a placement estimate after each resize,
# because the resizer leaves the global-route parasitics of the resized
# nets marked invalid (EST-0104).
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
        route_new_cells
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
route_new_cells
fresh_estimate
bf_report $bf_sinks

# The later pin eats into the bf outputs' hold at ff. Each output gets two
# delay gates in front of its port buffer, about 0.4 ns at ff, which its
# 24 ns output budget easily takes. The hold repair cannot do it, because
# with both corners loaded bf_clk at its port takes the slow corner's
# latency at the fast one too. On a global-route estimate insert_buffer
# routes the changed nets again at every call, so a placement estimate is
# taken first.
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
# On placement estimates, with the bf outputs' hold left to the corner
# steps after global routing.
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
