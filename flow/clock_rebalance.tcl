# ----------------------------------------------------------------------
#  clock_rebalance.tcl    tree balance at ss on any parasitic estimate
# ----------------------------------------------------------------------

set ::block [ord::get_db_block]
set ::clock_flow [file dirname [file normalize [info script]]]

proc load_terms {net} {
    lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc pin_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }

# The output net of a buffer, delay cell or clock gate, or NULL for a sink.
proc passes_on {inst} {
    if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+|sdlclkp)_} [[$inst getMaster] getName]]} { return NULL }
    foreach output {X GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { return [$out getNet] }
    }
    return NULL
}

# Register and SRAM clock pins below an input pin, through buffers, delay
# cells and clock gates.
proc sinks_below {term} {
    set net [passes_on [$term getInst]]
    if {$net eq "NULL"} { return [list $term] }
    set sinks {}
    foreach load [load_terms $net] {
        set sinks [concat $sinks [sinks_below $load]]
    }
    return $sinks
}

# The late arrival is the slow corner's, the later of the two.
proc slow_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} { return "" }
    return $late
}

# The early arrival is the fast corner's.
proc fast_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    if {$early eq "" || $early eq "INF" || $early eq "-INF"} { return "" }
    return $early
}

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

# ======================================================================
#  Delay stages
# ======================================================================
# Delay stages by their delay at ss in front of a buf_16 input, the
# heaviest pin they drive. A delay cell never drives another delay cell or
# a register: a clkdlybuf4s cell has a slow output edge, and in a chain
# each one slowed the next, up to 1.1 ns of slew at ss. So each delay cell
# is followed by a clkbuf_2, which restores the edge, and a chain in front
# of a register or SRAM pin ends in one as well. A chain is built from the
# longest stage down to the shortest. It comes within 0.1 ns of the delay
# asked for and never exceeds the limit, so that no tree is pushed past
# the latest register.
set ::delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2  1.30
    sky130_fd_sc_hd__clkdlybuf4s25_2  0.88
    sky130_fd_sc_hd__clkdlybuf4s15_2  0.80
    sky130_fd_sc_hd__clkbuf_2         0.30
}
set ::restore_cell sky130_fd_sc_hd__clkbuf_2
set ::added 0

proc insert_stage {term cell x y prefix} {
    incr ::added
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [pin_name $term]] -location [list $x $y] \
        -buffer_name $prefix$::added -net_name $prefix$::added]
    return [[sta::sta_to_db_inst $buffer] findITerm A]
}

# Places a chain of delay stages worth about delay ns, and at most limit,
# in front of one input pin, beside the pin, and returns the delay placed.
proc delay_pin {term delay limit prefix} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set sink [expr {[passes_on [$term getInst]] eq "NULL"}]
    set placed [expr {$sink ? 0.30 : 0.0}]
    set stages {}
    foreach {cell step} $::delay_cells {
        while {$placed + $step <= min($delay + 0.1, $limit)} {
            lappend stages $cell
            set placed [expr {$placed + $step}]
        }
    }
    if {![llength $stages] && !($sink && $placed <= min($delay + 0.1, $limit))} { return 0.0 }
    if {$sink} { set term [insert_stage $term $::restore_cell $x $y $prefix] }
    foreach cell $stages {
        if {$cell ne $::restore_cell} {
            set term [insert_stage $term $cell $x $y $prefix]
            set term [insert_stage $term $::restore_cell $x $y $prefix]
        } else {
            set term [insert_stage $term $cell $x $y $prefix]
        }
    }
    return $placed
}

# ======================================================================
#  Balance at ss
# ======================================================================
# Every register must arrive within window of the latest one. A subtree
# whose earliest register is too early is delayed at its top input, as
# far as its own latest register allows. One that cannot take the delay
# whole is visited below, down to single registers if need be. All four
# branches are balanced together, because in shift scan_clk reaches every
# register and its skew is their spread.
proc balance {term floor latest prefix} {
    set times [arrivals [sinks_below $term]]
    if {![llength $times]} return
    set need [expr {$floor - [lindex $times 0]}]
    if {$need < 0.04} return
    set room [expr {$latest - [lindex $times end]}]
    if {$need + 0.12 <= $room - 0.05 || [passes_on [$term getInst]] eq "NULL"} {
        delay_pin $term [expr {$need + 0.15}] [expr {$room - 0.05}] $prefix
        return
    }
    foreach load [load_terms [passes_on [$term getInst]]] {
        balance $load $floor $latest $prefix
    }
}

# Runs up to six passes, each with a fresh estimate, and stops when a pass
# adds nothing. The command given runs around each pass, so that the
# caller can legalize and route the new cells before the next estimate.
proc balance_passes {window estimate prefix {around {}}} {
    set roots [tree_roots]
    set all [arrivals [concat {*}[lmap root $roots { sinks_below $root }]]]
    set latest [lindex $all end]
    puts [format "Balance before: registers from %.3f to %.3f ns at ss" [lindex $all 0] $latest]
    for {set pass 1} {$pass <= 6} {incr pass} {
        set before $::added
        if {[llength $around]} { {*}[lindex $around 0] }
        foreach root $roots {
            balance $root [expr {$latest - $window}] $latest $prefix
        }
        if {[llength $around]} { {*}[lindex $around 1] }
        estimate_parasitics $estimate
        set all [arrivals [concat {*}[lmap root $roots { sinks_below $root }]]]
        puts [format "Balance pass %d: registers from %.3f to %.3f ns at ss, %d delay cells" \
            $pass [lindex $all 0] [lindex $all end] $::added]
        if {$::added == $before} break
    }
}

# ======================================================================
#  Forwarded clock
# ======================================================================
# bf_clk leaves at the pin's arrival, and the bf registers launch at
# theirs. In shift mode bf_clk is timed as an output against the mean
# arrival of every register, which lies about 0.3 ns after the bf
# registers at ss, and a pin 0.1 ns after the bf registers missed that
# hold check by 0.15 ns. The pin is brought 0.15 ns after the later of the
# two means at ss by delay stages in front of its port buffer. The line to
# the port scales with the corner unlike the tree, and a pin set at ss
# alone came 0.014 ns before the mean at ff, so the pin is also held
# 0.08 ns after the mean at ff. With both corners loaded, a divided clock
# takes the slow corner's latency down to its divider at ff too, so the
# mean at ff is taken over the clk_root registers alone, and the margin
# allows for the window between them and the rest.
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

# The smallest delay stage is 0.3 ns at ss, and a gap below it was left
# open, which missed the shift output hold by 0.012 ns at tt and 0.020 ns
# at ff in the routed block. The port buffer and the clkbuf_2 in front of
# it are sized down instead, a few tens of ps a step. Of the sizes that
# close both gaps with the pin slew under 0.45 ns at ss, the earliest is
# kept, and when none does, a clkbuf_2 goes in front and the sizes are
# tried again. Returns the number of cells added.
proc bf_trim {sinks estimate prefix} {
    set pin [sta::get_port_pin_error port [get_ports bf_clk]]
    set port_buffer [[driver_of [[$::block findBTerm bf_clk] getNet]] getInst]
    set port_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1}
    set stage_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
    set port_start [[$port_buffer getMaster] getName]
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        set stage [[driver_of [[$port_buffer findITerm A] getNet]] getInst]
        set stage_start [[$stage getMaster] getName]
        set sizes [expr {$stage_start in $stage_cells ? $stage_cells : [list $stage_start]}]
        set best {}
        foreach stage_cell $sizes {
            foreach port_cell $port_cells {
                replace_cell [$stage getName] $stage_cell
                replace_cell [$port_buffer getName] $port_cell
                estimate_parasitics $estimate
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
        estimate_parasitics $estimate
        if {$round == 3} break
        set dbu [$::block getDbUnitsPerMicron]
        lassign [[$port_buffer findITerm A] getAvgXY] found x y
        insert_stage [$port_buffer findITerm A] $::restore_cell [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] $prefix
        incr added
    }
    estimate_parasitics $estimate
    set stage [[driver_of [[$port_buffer findITerm A] getNet]] getInst]
    lassign [bf_gaps $sinks] gap fast_gap
    puts [format "bf_clk trim: %s and %s, gap %.3f ns at ss, %.3f ns at ff" \
        [[$stage getMaster] getName] [[$port_buffer getMaster] getName] $gap $fast_gap]
    return $added
}

# ======================================================================
#  After global route
# ======================================================================
# The placement estimate gives the clock wires met3's figures, but the
# router lays most of them on met1 and met2, where a line's wire delay
# rose by up to 0.38 ns, and unevenly, so the spread of 0.39 ns set at
# placement became 0.89 ns routed. The global routes show the layers, so
# the tree is balanced again on them, with the new cells routed
# incrementally before each estimate. The bf_clk pin is then trimmed
# again, because the mean arrival moves with the added delay.
proc rebalance_after_global_route {{window 0.25}} {
    source [file join $::clock_flow clock_nets.tcl]
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set start $::added
    balance_passes $window -global_routing route_delay \
        {{global_route -start_incremental} {rebalance_place_and_route}}
    set sinks [bf_sinks]

    # A placement estimate clears the marks that the incremental steps
    # leave in the estimator. Without it the trim's first resize stopped
    # with EST-0104.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental
    bf_trim $sinks -global_routing route_delay
    rebalance_place_and_route
    estimate_parasitics -global_routing
    bf_report $sinks
    puts "Rebalance after global route: [expr {$::added - $start}] cells added"
}

proc rebalance_place_and_route {} {
    mark_clock_nets $::block
    detailed_placement
    global_route -end_incremental
}
